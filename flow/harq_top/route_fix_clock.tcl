# Shorts against held clock wiring, after route_fix.tcl
# route_fix.tcl leaves every net on a non-default rule as built and routes the marker's
# other net again. Where the other net's pin sits under the held clock wire (eco15: a new
# net of a read-out clock gate against entry[42].cur_clk on Metal2), that cannot clear the
# short. This step takes the ECO's result again (FIX_ODB) with route_fix's last marker
# report (FIX_DRC), and routes both nets of each short again, the clock net on its own
# rule, with every other rule net held. It fails on a marker that is not such a short
# and on any marker left.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. common eco_hold.tcl]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FIX_ODB)
set block [ord::get_db_block]

# shorts in the report
if {![file readable $::env(FIX_DRC)]} {
    error "route_fix_clock: cannot read $::env(FIX_DRC)"
}
set report [open $::env(FIX_DRC)]
set kind ""
set shorts 0
set names [dict create]
while {[gets $report line] >= 0} {
    if {[regexp {^violation type:\s*(.*)$} $line -> kind]} { continue }
    if {![regexp {^\s*srcs:} $line]} { continue }
    if {[string match *net:eco_hold_access_* $line] && $kind ne "Short"} { continue }
    if {$kind ne "Short"} {
        error "route_fix_clock: a $kind marker is not a short against clock wiring: $line"
    }
    incr shorts
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        dict set names $name 1
    }
}
close $report
if {$shorts == 0} {
    error "route_fix_clock: no short in $::env(FIX_DRC)"
}

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
eco_note_rule_nets $block

# both nets of each short lose their wires
global_route -start_incremental
set nets {}
set clock_nets 0
dict for {name value} $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "route_fix_clock: the marker net $name is not in the database"
    }
    if {[$net getSigType] in {POWER GROUND}} {
        error "route_fix_clock: the marker net $name is a supply net"
    }
    if {[$net getNonDefaultRule] ne "NULL"} { incr clock_nets }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend nets $net
}
if {$clock_nets == 0} {
    error "route_fix_clock: no short in $::env(FIX_DRC) names a net on a rule"
}
global_route -end_incremental -congestion_iterations 100
puts "route_fix_clock: $shorts short markers, [llength $nets] nets routed again ($clock_nets on a rule): [join [lmap net $nets {$net getName}] {, }]"

eco_hold_rule_nets $block
detailed_route -output_drc $::env(REPORTS_DIR)/route_fix_clock_drc.rpt -droute_end_iter 10 -verbose 1
eco_release_held_nets $block

# Spacing markers against held pin-access pieces are left to sign-off's DRC as in
# route_fix.tcl; any other marker fails.
set left 0
set held 0
set marker ""
set kind ""
set report [open $::env(REPORTS_DIR)/route_fix_clock_drc.rpt]
while {[gets $report line] >= 0} {
    if {[regexp {^violation type:\s*(.*)$} $line -> next_kind]} {
        if {$marker eq "held"} { incr held } elseif {$marker ne ""} { incr left }
        set marker other
        set kind $next_kind
    }
    if {$marker ne "" && $kind ne "Short" && [regexp {^\s*srcs:} $line]
            && [string match *net:eco_hold_access_* $line]} {
        set marker held
    }
}
if {$marker eq "held"} { incr held } elseif {$marker ne ""} { incr left }
close $report
puts "route_fix_clock: $left markers left, $held against held pin access"
if {$left > 0} {
    error "route_fix_clock: $left markers left after the fix"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
