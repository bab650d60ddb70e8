# Top-level power grid
# TopMetal2 straps run across the whole die and are fed at its west and east edges. They
# reach the lanes' TopMetal1 supply pins through a macro grid of vias only, and the top's own
# Metal1 rails through TopMetal1 stripes outside the lanes.

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDPE$}
add_global_connection -net VDD -pin_pattern {^VDDCE$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# die-wide grid
# The TopMetal2 pair pitch of 40 um gives each net about 300 um of strap width across the
# 1,260 um die, a little over 0.4 ohm end to end.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
# The TopMetal1 stripes are 2.4 um wide, not the lanes' 2.2, so that the via stacks from
# the rails get names of their own. A stack named like one of the lane's but drawn
# differently merges with it in the GDS (2,648 M4.b markers in the first routed top).
add_pdn_stripe -grid top -layer TopMetal1 -width 2.4 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -spacing 10.0 -pitch 40.0 -offset 10.0 -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# lanes: vias from the die's TopMetal2 straps to the lanes' TopMetal1 supply pins
define_pdn_grid -name lane -macro -cells harq_lane -grid_over_boundary
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}
