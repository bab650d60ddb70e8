# The routed variant of each level that the lane views, the flat checks and the
# scan simulation read, and that make signoff signs off (the sign-off
# configurations name the same variant in their [vars]).
# The top signs off the sixth of its timing and antenna ECOs (make top-eco, portskew_eco;
# make top-slew-eco, slew_eco; make top-slew-eco2, slew_eco2; make top-slew-eco3,
# slew_eco3; make top-slew-eco4, slew_eco4; make top-slew-eco5, slew_eco5) on the
# port-register skew ECO (make top-port-skew, portskew), which meets the port skew with
# the clock-rule nets held whole (runs/top_route.rst); make top-record builds that chain.
# The lane signs off its ECO eco20 (make lane-record: the clock leaf split of
# LANE_ECO_SCOPE=hold on the routed base, runs/lane_route.rst, run 20).
export HARQ_LANE_VARIANT ?= eco20
export HARQ_TOP_VARIANT ?= slew_eco5
