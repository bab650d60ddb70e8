# Timing ECO on the routed lane
# Routing parasitics differ from the estimates that the tree and route stages repaired
# against, so the last setup, slew and hold misses are repaired here against the SPEF
# that sign-off extracted from the routed lane (ECO_SPEF_DIR). The global router tracks
# the changes incrementally, only the nets of changed and moved cells lose their wires,
# and one detailed route of the whole lane keeps every other wire as it is. The result
# is written as the fill stage of the ECO's variant, from which the stock final report
# and GDS steps run.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. common eco_hold.tcl]
source [file join [file dirname [info script]] .. common eco_diodes.tcl]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(HARQ_RC_TCL)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
set_dont_use $::env(DONT_USE_CELLS)

# The global router takes the routed lane's guides as they are and follows the changes
# from here (-start_incremental), so that only the changed nets get new guides.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
global_route -start_incremental

# repair on sign-off's parasitics (eco_repair.tcl)
source [file join [file dirname [info script]] eco_repair.tcl]

# Unchanged cells are locked first, so that only new and resized cells move; if they
# cannot all be placed so, the neighbours may move too. (Letting the cells within 15 um
# of a changed cell move, as the route stage does, moved enough of them in the window's
# densest spot that 2,247 nets had to be routed again on run 11, against 345.)
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set status [catch {detailed_placement} message]
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {$status} {
    puts "eco: legalization with the old cells locked failed ($message), so they may move"
    detailed_placement
}
check_placement -verbose

# Only the nets of new, resized and moved cells are routed again. Their old wires go,
# and the global route gives them new guides.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
        dict set touched [$net getName] $net
    }
}
dict for {name net} [eco_changed_nets $block $net_pins_before] {
    dict set touched $name $net
}
set rerouted 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells more, $rerouted nets to route again"
global_route -end_incremental -congestion_iterations 100 -allow_congestion
global_connect

# Detailed route of the whole lane. The router keeps the wires of every net that still
# has them and routes the nets without: on lane run 18 with eco18's repair (48 nets
# without wires, 19,439 with theirs, 83 on a non-default rule among them) it began at
# 632 markers and reached 0 at its seventh pass, in 18 minutes on 4 threads, with no net
# left open. The ECOs before held every net outside the changed places as special
# wires (flow/common/eco_hold.tcl), because a full global route had given every net new
# guides; their routes between the held wiring did not converge (eco13: 19 markers,
# eco18: 10). The nets on a non-default rule (the first level of the tree) are still
# held as special wires for the route (eco_hold_rule_nets): on run 20 with no cell
# changed, the router left the lane's clk in three pieces.
eco_hold_rule_nets $block
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
eco_release_held_nets $block
estimate_parasitics -global_routing
eco_report "after routing, estimates before extraction"
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_routed.odb
