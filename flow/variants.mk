# The routed variant of each level that the lane views, the flat checks and the
# scan simulation read, and that make signoff signs off (the sign-off
# configurations name the same variant in their [vars]).
# The top signs off the fourteenth pass: the route stage's top with the trunk of seven
# sg13g2_buf_16 stages, a timing and antenna ECO on it (make top-eco13, eco13), a
# second round for the slew pins that the first one's routes left (make top-eco13b,
# eco13b) and a third with more hold margin on the LLR inputs (make top-eco13c, eco13c;
# runs/input_repair.rst); make top-record builds that chain.
# The lane signs off its ECO eco20 (make lane-record: the clock leaf split of
# LANE_ECO_SCOPE=hold on the routed base, runs/lane_route.rst, run 20).
export HARQ_LANE_VARIANT ?= eco20
export HARQ_TOP_VARIANT ?= eco13c
