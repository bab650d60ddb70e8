# The routed variant of each level that the lane views, the flat checks and the
# scan simulation read, and that make signoff signs off (the sign-off
# configurations name the same variant in their [vars]).
# The top signs off the fifteenth pass: the route stage's top with the trunk of seven
# sg13g2_buf_16 stages and a delay stage under each lane's clock pin, a timing and
# antenna ECO on it with more hold margin on the LLR inputs (make top-eco15, eco15) and
# two more rounds for the slew pins and the setup miss that each one's routes left (make
# top-eco15b and top-eco15c, eco15c; runs/wrap_latency.rst); make top-record builds that
# chain.
# The lane signs off its ECO eco20 (make lane-record: the clock leaf split of
# LANE_ECO_SCOPE=hold on the routed base, runs/lane_route.rst, run 20).
export HARQ_LANE_VARIANT ?= eco20
export HARQ_TOP_VARIANT ?= eco15c
