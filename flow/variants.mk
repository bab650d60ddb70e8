# The routed variant of each level that the lane views, the flat checks and the
# scan simulation read, and that make signoff signs off (the sign-off
# configurations name the same variant in their [vars]).
# The top signs off the fourth of its timing and antenna ECOs (make top-eco, portskew_eco;
# make top-slew-eco, slew_eco; make top-slew-eco2, slew_eco2; make top-slew-eco3,
# slew_eco3) on the port-register skew ECO (make top-port-skew, portskew), which meets the
# port skew with the clock-rule nets held whole (runs/top_route.rst); make top-record
# builds that chain.
# The lane's timing ECO (make lane-eco) is kept as its own variant, so the lane signs off
# base (make lane-record).
export HARQ_LANE_VARIANT ?= base
export HARQ_TOP_VARIANT ?= slew_eco3
