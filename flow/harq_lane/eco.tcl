# Timing ECO on the routed lane
# Routing parasitics differ from the estimates that the tree and route stages repaired
# against, so the last setup, slew and hold misses are repaired here against the SPEF
# that sign-off extracted from the routed lane (ECO_SPEF_DIR). Only the changed nets and
# the nets beside the changed cells are routed again, every other net is held as built,
# and the result is written as the fill stage of the ECO's variant, from which the stock
# final report and GDS steps run.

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
# The lane's global route is taken again whole, for guides. On run 11 it stopped with
# overflow (GRT-0116), so some is allowed: the detailed route follows only the guides of
# the nets that it routes again, and the held nets keep their wires.
global_route -congestion_iterations 100 -allow_congestion
global_connect

# Detailed route
# The router's first pass appears to take every net that has a guide, wired or not: on
# run 11 and run 12 it took up to 22 minutes and left 11,278 and 18,035 markers (a full route's
# first pass leaves about 15,000), and stood at 894 markers after ten passes. So the nets on a
# non-default rule (flow/common/eco_hold.tcl) and every signal net whose pins lie clear
# of the changed cells by ECO_FREE_RADIUS um are held as built, and the router works on
# the nets routed again and those round the changed cells only. (Nets held by pin
# distance alone ran over moved cells and left shorts with their pins.)
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        lappend changed_cells $inst
    }
}
set free_radius [expr {[info exists ::env(ECO_FREE_RADIUS)] ? $::env(ECO_FREE_RADIUS) : 5.0}]
eco_hold_rule_nets $block
eco_hold_far_nets $block $changed_cells $free_radius $touched
# The router's passes from the 17th on rip up whole regions, which the held nets do not
# allow for: on run 11 the markers on nets routed again went from 63 after the 16th pass
# to 576 after the 17th, at 8 to 13 minutes a pass, and from the 12th on they fell by
# a few a pass. The route stops after 12, and the markers left go to route_fix.tcl
# (make lane-eco).
set ::eco_route_end_iteration 12
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter $::eco_route_end_iteration -verbose 1
eco_release_held_nets $block
eco_report "after routing, estimates before extraction"
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_routed.odb
