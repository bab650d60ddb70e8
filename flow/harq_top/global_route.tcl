# Repair after global routing sees sign-off's corners
source $::env(HARQ_RC_TCL)

# Global-route capacity by layer, as in the lane
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# trunk and tree nets on Metal4 and Metal5 only
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# Lane row closed above the lane pins
# The lanes block Metal1 to TopMetal1, so the only ways past them outside the strip are the
# plain channels and the margin north of the row. A strip net from a register high in the
# west column has two L-shaped routes of the same length to the strip beside u_lane1: down
# the column and along the strip, or along the die's north margin and down a channel. The
# router took the second for 42 nets, where nothing else runs, and the repair after global
# routing then put its buffers on them, where no row can take them (75 of 807 buffers,
# DPL-0036; runs/top_route.rst). No top net has a pin there, so the row is closed on every
# routing layer from 15 um above the lanes' south edge. The box stops 15 um inside the
# outer lanes' west and east edges, so that a global-route cell that a lane covers in part
# keeps the tracks beside the lane for the columns' own nets.
source [file join [file dirname [info script]] outline.tcl]
set lane_master [[ord::get_db] findMaster harq_lane]
outline_compute [ord::dbu_to_microns [$lane_master getWidth]] [ord::dbu_to_microns [$lane_master getHeight]]
set last_lane [expr {$::outline(lanes) - 1}]
set row_box [list [expr {$::outline(lane_x,0) + 15.0}] [expr {$::outline(lane_y) + 15.0}] \
    [expr {$::outline(lane_x,$last_lane) + $::outline(lane_width) - 15.0}] [lindex $::outline(die) 3]]
foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set_global_routing_region_adjustment $row_box -layer $layer -adjustment 1.0
}
puts "global_route: lane row closed to routing above \{$row_box\} um"

# Antenna diodes behind the lanes' outputs
# The lane abstract carries no antenna figures, so the router cannot see how much lane
# metal hangs on a top gate. A diode beside every top gate that a lane output drives
# protects it whatever the lane's side holds.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
    if {![string match u_lane* [$inst getName]]} { continue }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL"} { continue }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} { continue }
            set gate [$load getInst]
            if {[string match u_lane* [$gate getName]]} { continue }
            set cell [odb::dbInst_create $block $diode lane_output_diode_[incr diodes]]
            set box [$gate getBBox]
            $cell setLocation [$box xMax] [$box yMin]
            $cell setPlacementStatus PLACED
            [$cell findITerm A] connect $net
        }
    }
}
puts "global_route: $diodes antenna diodes behind the lane outputs"
global_connect
detailed_placement
check_placement -verbose
