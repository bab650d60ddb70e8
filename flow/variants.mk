# The routed variant of each level that the lane views, the flat checks and the
# scan simulation read, and that make signoff signs off (the sign-off
# configurations name the same variant in their [vars]).
# The top signs off the seventeenth pass: the route stage's top with the trunk of seven
# sg13g2_buf_16 stages, a delay stage under each lane's clock pin and its drop drawn on
# the trunk rule, a timing and antenna ECO on it with more hold margin on the LLR inputs
# (make top-eco17, eco17), a second round for the slew pins that its routes left (make
# top-eco17b), and a third that also puts repeaters at the drivers that still miss slew
# and a diode on the clock gate over the antenna ratio (make top-eco17c, eco17c;
# runs/second_pass.rst); make top-record builds that chain.
# The lane signs off its ECO eco20 (make lane-record: the clock leaf split of
# LANE_ECO_SCOPE=hold on the routed base, runs/lane_route.rst, run 20).
export HARQ_LANE_VARIANT ?= eco20
export HARQ_TOP_VARIANT ?= eco17c
