# Repair of the routed lane against sign-off's extraction, shared by the ECO
# (eco.tcl: only the changed nets are routed again) and the full re-route
# (eco_reroute.tcl). The caller has read the database, the SDC, the rate files and the
# SPEF of both corners. Sets `before` (master and place of every cell as routed),
# `net_pins_before` and `block` for the caller.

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
set_global_routing_layer_adjustment Metal3 0.2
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
# The new buffers join the supplies now: on eco12 they were left with no supply, most
# likely because the clock drivers are marked dont_touch below, before eco.tcl's
# global_connect.
global_connect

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

# The repair estimates each net that it makes or changes from placement, the others keep
# sign-off's extraction (as in the top's ECO: with the extraction alone a new net has no
# wire at all).
# ECO_REPAIR_SCOPE hold leaves slew and setup as routed: the leaf split and the hold
# repair alone touch a few nets (run 11: rst_n into the banks' A_MEN and one leaf),
# where the full repair changed 318 nets in the window's dense spot. ECO_REPAIR_SCOPE
# size repairs setup by sizing alone.
est::set_parasitics_src placement
set scope [expr {[info exists ::env(ECO_REPAIR_SCOPE)] ? $::env(ECO_REPAIR_SCOPE) : "all"}]
if {$scope eq "all"} {
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin 0.2 -repair_tns 100
} elseif {$scope eq "size"} {
    # Setup by cell sizes and pin swaps alone: no cell is added or taken out, so the
    # routes change only round the resized cells.
    repair_timing -setup -setup_margin 0.2 -repair_tns 100 -skip_buffering -skip_buffer_removal \
        -skip_gate_cloning
} elseif {$scope ne "hold"} {
    error "eco: ECO_REPAIR_SCOPE is '$scope', not all, size or hold"
}
puts "eco: repair scope $scope"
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

