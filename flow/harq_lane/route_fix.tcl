# Last routing markers fixed on the routed lane
# The detailed router can hold one or two markers through its last passes, each of which
# then takes longer (the re-route of run 11's ECO held one Metal2 short between two
# signal nets from its 24th pass on, at 5 to 12 minutes a pass). This stage takes the
# routed lane (FIX_SOURCE/6_final.odb) and the router's marker report (FIX_DRC): every
# signal net that a marker names loses its wires, the incremental global route gives it
# new guides, and the detailed router routes it again with the nets on a non-default
# rule held as they are (flow/common/eco_hold.tcl). No cell changes. The result is the
# fill stage of the fix's variant, from which the stock final report and GDS run. Fails
# when the report cannot be read, names no net, or markers are left.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. common eco_hold.tcl]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FIX_SOURCE)/6_final.odb
set block [ord::get_db_block]

# nets named by the markers
if {![file readable $::env(FIX_DRC)]} {
    error "route_fix: cannot read $::env(FIX_DRC)"
}
set report [open $::env(FIX_DRC)]
set markers 0
set names [dict create]
while {[gets $report line] >= 0} {
    if {[regexp {^violation type:} $line]} { incr markers }
    if {[regexp {^\s*srcs:} $line]} {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            dict set names $name 1
        }
    }
}
close $report
if {$markers == 0} {
    puts "route_fix: no marker in $::env(FIX_DRC), nothing to fix"
} elseif {[dict size $names] == 0} {
    error "route_fix: $markers markers name no net"
}

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
eco_note_rule_nets $block

set nets {}
dict for {name value} $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "route_fix: the marker net $name is not in the database"
    }
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getNonDefaultRule] ne "NULL"} {
        error "route_fix: the marker net $name is a supply, clock or rule net, which this stage does not route"
    }
    lappend nets $net
}
global_route -start_incremental
foreach net $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_iterations 100
puts "route_fix: $markers markers, [llength $nets] nets routed again: [join [lmap net $nets {$net getName}] {, }]"

eco_hold_rule_nets $block
detailed_route -output_drc $::env(REPORTS_DIR)/route_fix_drc.rpt -droute_end_iter 10 -verbose 1
eco_release_held_nets $block

set left 0
set report [open $::env(REPORTS_DIR)/route_fix_drc.rpt]
while {[gets $report line] >= 0} {
    if {[regexp {^violation type:} $line]} { incr left }
}
close $report
puts "route_fix: $left markers left"
if {$left > 0} {
    error "route_fix: $left markers left after the fix"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(FIX_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
