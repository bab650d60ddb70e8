# Repair after global routing sees sign-off's corners
source $::env(HARQ_RC_TCL)

# Global-route capacity by layer, as in the lane
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# trunk and tree nets on Metal4 and Metal5 only
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# Lane row closed above the lane pins (lane_row.tcl, shared with the ECO)
source [file join [file dirname [info script]] lane_row.tcl]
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
