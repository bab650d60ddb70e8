# Antenna diodes after the lane's timing ECO
# Reads the ECO's routed result (6_0_eco_routed.odb of the variant, eco.tcl), puts a
# diode beside every gate that the router's antenna check reports, routes the diode
# nets again with every other wire kept (as in eco.tcl), for up to three rounds, and
# writes the fill stage of the variant.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. common eco_hold.tcl]
source [file join [file dirname [info script]] .. common eco_diodes.tcl]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_eco_routed.odb
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(HARQ_RC_TCL)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
eco_note_rule_nets $block

# the global route settings of the route stage
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
puts "eco: $antenna_nets nets over the antenna ratio after routing"
set diode_round 0
while {$antenna_nets > 0 && $antenna_nets <= 100 && [incr diode_round] <= 3} {
    global_route -start_incremental
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set diode_nets [eco_place_diodes $block $::env(REPORTS_DIR)/eco_antennas.log]
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set status [catch {detailed_placement} message]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {$status} {
        puts "eco: diode legalization with the other cells locked failed ($message), so they may move"
        detailed_placement
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [dict get $places $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} { continue }
            dict set diode_nets [$net getName] $net
        }
    }
    dict for {name net} $diode_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [dict size $diode_nets] nets routed again for their diodes"
    # The diode nets get new guides from the incremental global route, and one detailed
    # route of the whole lane keeps every other wire (eco.tcl).
    global_route -end_incremental -congestion_iterations 100 -allow_congestion
    global_connect
    eco_hold_rule_nets $block
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_antenna_drc.rpt \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    eco_release_held_nets $block
    set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
    puts "eco: $antenna_nets nets over the antenna ratio after diode round $diode_round"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -global_routing
foreach corner {slow fast} {
    puts [format "eco: after, global-route estimates, %s setup WNS %.3f ns, hold WNS %.3f ns" $corner \
        [expr {[sta::worst_slack_scene $corner max] * 1e9}] [expr {[sta::worst_slack_scene $corner min] * 1e9}]]
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
