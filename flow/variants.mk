# The routed variant of each level that the lane views, the flat checks and the
# scan simulation read, and that make signoff signs off (the sign-off
# configurations name the same variant in their [vars]).
# The timing ECOs (make lane-eco, make top-eco) are kept as their own variants;
# neither gave a database that could replace the flow's own in the runs of
# record (runs/lane_route.rst, runs/top_route.rst), so both levels sign off base.
export HARQ_LANE_VARIANT ?= base
export HARQ_TOP_VARIANT ?= base
