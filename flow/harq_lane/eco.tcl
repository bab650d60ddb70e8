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

proc eco_report {stage} {
    foreach corner {slow fast} {
        puts [format "eco: %s, %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $stage $corner \
            [expr {[sta::worst_slack_scene $corner max] * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e9}] \
            [expr {[sta::worst_slack_scene $corner min] * 1e9}]]
    }
    puts "eco: $stage, [sta::max_slew_violation_count] slew misses"
}
eco_report "before"

# the global route settings of the route stage
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

remove_fillers

# cells as routed, to find afterwards the ones that changed or moved
set block [ord::get_db_block]
eco_note_rule_nets $block
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set net_pins_before [eco_net_pins_snapshot $block]

# Far sinks of clock leaf nets get buffers of their own, as in the tree stage
# (flow/common/clock_span.tcl), for the leaves that an older tree stage left (run 11: 339
# ps of clock slew at sign-off; run 12: 312 ps). The new buffers and their nets are
# routed here like any changed net; the leaf net keeps its driver.
source [file join [file dirname [info script]] .. common clock_span.tcl]
# Sinks whose clock edge is slower than 170 ps at the slow corner (the tree's sinks reach
# about 145 ps; sign-off's limit is 150 ps at the typical corner, which is about 0.85
# times the slow one) are the ones taken off their leaf.
set slow_sinks [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { continue }
    if {[get_property $pin slew_max] > 0.170} {
        dict lappend slow_sinks [get_full_name $net] [get_full_name $pin]
    }
}
set ::span_fixes 0
dict for {name pins} $slow_sinks {
    set net [get_nets $name]
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "CLOCK" || [$db_net getNonDefaultRule] ne "NULL"} { continue }
    if {[set added [clock_span_split $net eco_clock_span ::span_fixes 250.0 $pins]] > 0} {
        puts "eco: $name: $added buffers for [llength $pins] sinks with slow clock edges"
    }
}
set span_fixes $::span_fixes
foreach inst [$block getInsts] {
    if {[string match eco_clock_span_* [$inst getName]]} {
        [[$inst findITerm X] getNet] setSigType CLOCK
    }
}
puts "eco: $span_fixes clock leaf nets split for span"

# The clock nets and the buffers that drive them are left as built, so that no clock net
# with a non-default rule is routed again. A resized root buffer had its nets routed
# again, and the detailed router left the first level in two pieces. Clock gates cannot be
# kept so, since repair then cannot buffer in front of their enables (RSZ-3006), so any
# gate that repair resizes gets its own master back afterwards; the pins stay in place.
set clock_nets 0
set gate_masters [dict create]
foreach net [get_nets *] {
    if {[[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} { continue }
    set_dont_touch $net
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set inst [[sta::sta_to_db_pin $driver] getInst]
        if {$inst eq "NULL"} { continue }
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} {
            dict set gate_masters [$inst getName] $master
        } else {
            set_dont_touch [get_cells -of_objects $driver]
        }
    }
    incr clock_nets
}
puts "eco: $clock_nets clock nets and their buffers kept as built"

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.2 -repair_tns 100
repair_timing -hold -hold_margin 0.05
eco_report "after repair, extracted nets unchanged"
set restored 0
dict for {name master} $gate_masters {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr restored
    }
}
puts "eco: $restored clock gates given their own master back"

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
