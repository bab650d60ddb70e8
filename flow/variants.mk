# The routed variant of each level that the lane views, the flat checks and the
# scan simulation read, and that make signoff signs off (the sign-off
# configurations name the same variant in their [vars]).
# The top signs off its port-register skew ECO (make top-port-skew, portskew), which
# meets the port skew with the clock-rule nets held whole (runs/top_route.rst). The
# timing ECOs (make lane-eco, make top-eco) are kept as their own variants; neither
# has a sign-off run yet, so the lane signs off base.
export HARQ_LANE_VARIANT ?= base
export HARQ_TOP_VARIANT ?= portskew
