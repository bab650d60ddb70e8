# Repair after global routing sees sign-off's corners
source $::env(HARQ_RC_TCL)

# The tree builder's own rules (CTS_NDR_*, twice the spacing on each tree's upper levels)
# go; the first level keeps clock_first_level. The window's trees crowd its Metal4 and
# Metal5, the router dropped those rules there to clear its overflow (GRT-0273), and the
# incremental route of the repair then stopped on one such net with GRT-0183 (run 19 and
# the tree-stage trial on run 18).
set tree_rules 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] eq "clock_first_level"} { continue }
  $net setNonDefaultRule NULL
  incr tree_rules
}
puts "global_route: tree builder's rule taken off $tree_rules clock nets"

# Global-route capacity by layer. Metal2 is kept lightest because crowding
# it slows detailed routing most. Metal3 and Metal5 are the only horizontal
# layers, and over the banks only Metal5 is left, so Metal3 keeps 70%: at
# 50% the hold buffers and the tree in front of the bank pins overflowed.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# Non-leaf clock nets, the first level among them, on Metal4 and Metal5 only
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# Antenna diodes at the inputs
# The lane's abstract carries no antenna figures, so the top level cannot see
# the gates behind a lane pin when it checks its own wires. A diode beside
# every gate that an input drives protects them whatever the top routes. The clock
# input gets none: its net is on the first level's rule, and a diode there pulls
# it down to Metal3, off the trunk's layers. The root buffer's gate stays with the
# Metal4 and Metal5 trunk wires, which are short beside its area.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} { continue }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$bterm getSigType] eq "CLOCK"} { continue }
  # a lane routed again (eco_reroute.tcl) has its diodes already
  set has_diode 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} { set has_diode 1 }
  }
  if {$has_diode} { continue }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set gate [$iterm getInst]
    if {[[$gate getMaster] getName] eq "sg13g2_antennanp"} { continue }
    set inst [odb::dbInst_create $block $diode input_diode_[incr diodes]]
    set box [$gate getBBox]
    $inst setLocation [$box xMax] [$box yMin]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
  }
}
puts "global_route: $diodes antenna diodes at the inputs"
global_connect
detailed_placement
check_placement -verbose
