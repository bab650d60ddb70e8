# Timing ECO on the routed lane
# Routing parasitics differ from the estimates that the tree and route stages repaired
# against, so the last setup, slew and hold misses are repaired here against the SPEF
# that sign-off extracted from the routed lane (ECO_SPEF_DIR). Only the changed nets are
# routed again, and the result is written as the fill stage of the ECO's variant, from
# which the stock final report and GDS steps run.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. common eco_hold.tcl]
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
# and the incremental global route gives them new guides.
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
global_route -end_incremental -congestion_iterations 100
global_connect

# The first tree level and the other nets on the clock rule are held out of the
# detailed route (flow/common/eco_hold.tcl): read back by the router, clk and
# clknet_0_clk came out in two pieces, untouched as they were.
eco_hold_rule_nets $block
# The window's densest spot takes the router more passes than eco_hold.tcl's default
# (run 11's ECO: 1,083 markers after eight), so the lane gives it up to 30; the route
# stage's own detailed route of the lane needed 17.
set ::eco_route_end_iteration 30
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter $::eco_route_end_iteration -verbose 1
eco_release_held_nets $block
# No antenna repair here: its diodes could not all be legalized between the locked cells
# (DPL-0036), and sign-off's antenna check judges the rerouted nets.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -global_routing
eco_report "after, global-route estimates"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
