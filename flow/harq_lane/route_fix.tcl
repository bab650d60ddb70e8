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
# The top's ECO uses it too (flow/harq_top.mk): FIX_ODB then names the database to fix
# (the ECO's own 6_1_fill.odb), FIX_OPENS a report of flow/common/net_opens.py whose
# open nets are routed again as well, and FIX_SDC the SDC that goes with the result.
# Markers against the ECO's temporary access shapes (eco_hold_access_*, which stand for
# held clock nets during the ECO's detailed route) name only their other net.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. common eco_hold.tcl]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set fix_odb [expr {[info exists ::env(FIX_ODB)] ? $::env(FIX_ODB) : "$::env(FIX_SOURCE)/6_final.odb"}]
set fix_sdc [expr {[info exists ::env(FIX_SDC)] ? $::env(FIX_SDC) : "$::env(FIX_SOURCE)/6_final.sdc"}]
read_db $fix_odb
set block [ord::get_db_block]

# nets named by the markers
if {![file readable $::env(FIX_DRC)]} {
    error "route_fix: cannot read $::env(FIX_DRC)"
}
set report [open $::env(FIX_DRC)]
set markers 0
set held_markers 0
set held_shorts 0
set names [dict create]
set kind ""
while {[gets $report line] >= 0} {
    if {[regexp {^violation type:\s*(.*)$} $line -> kind]} { incr markers }
    if {[regexp {^\s*srcs:} $line]} {
        # Spacing markers against held wiring are the phantom kind (flow/common/eco_hold.tcl).
        # A short against it is real (eco12: sign-off found shorts where 19 were), and
        # net_opens.py names the nets under it in FIX_OPENS.
        if {[string match *net:eco_hold_access_* $line]} {
            if {$kind eq "Short"} { incr held_shorts } else { incr held_markers }
            continue
        }
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            dict set names $name 1
        }
    }
}
close $report
if {$markers > $held_markers + $held_shorts && [dict size $names] == 0} {
    error "route_fix: $markers markers name no net"
}
if {$held_markers > 0} {
    puts "route_fix: $held_markers spacing markers against held wiring in $::env(FIX_DRC) left to sign-off's DRC"
}
if {$held_shorts > 0} {
    puts "route_fix: $held_shorts shorts against held wiring, their nets from FIX_OPENS"
}
# nets in pieces, and nets under shorts against held wiring, from net_opens.py's report
set opens 0
set shorted 0
if {[info exists ::env(FIX_OPENS)] && $::env(FIX_OPENS) ne ""} {
    if {![file readable $::env(FIX_OPENS)]} {
        error "route_fix: cannot read $::env(FIX_OPENS)"
    }
    set report [open $::env(FIX_OPENS)]
    while {[gets $report line] >= 0} {
        if {[regexp {^(open|short) (\S+):} $line -> what name]} {
            dict set names $name 1
            if {$what eq "open"} { incr opens } else { incr shorted }
        }
    }
    close $report
}
if {$held_shorts > 0 && $shorted == 0} {
    error "route_fix: $held_shorts shorts against held wiring, and FIX_OPENS names no net under them"
}
if {$markers == 0 && $opens == 0} {
    puts "route_fix: no marker in $::env(FIX_DRC) and no open net, nothing to fix"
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
    # A clock leaf net without a rule is routed again like a signal net; the lane's ECO
    # leaves such nets to the router when they run beside its changed cells.
    # A supply or rule net is left as built; the marker's other net is routed again.
    if {[$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] ne "NULL"} {
        puts "route_fix: $name is a supply or rule net, left as built"
        continue
    }
    lappend nets $net
}
if {![llength $nets]} {
    puts "route_fix: no net to route again"
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    if {[file normalize $fix_sdc] ne [file normalize $::env(RESULTS_DIR)/6_1_fill.sdc]} {
        file copy -force $fix_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    }
    exit
}

# FIX_HOLD_OTHERS=1 (the lane's ECO): a whole global route, and every other net held as
# built for the detailed route. On the lane's ECO result the incremental global route ran
# out of memory, and free nets kept guides that no longer reach their pins (DRT-0218).
set hold_others [expr {[info exists ::env(FIX_HOLD_OTHERS)] && $::env(FIX_HOLD_OTHERS) eq "1"}]
if {!$hold_others} {
    global_route -start_incremental
}
set fixed [dict create]
foreach net $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    dict set fixed [$net getName] $net
}
if {$hold_others} {
    global_route -congestion_iterations 100 -allow_congestion
} else {
    global_route -end_incremental -congestion_iterations 100
}
puts "route_fix: $markers markers, $opens open nets, [llength $nets] nets routed again: [join [lmap net $nets {$net getName}] {, }]"

eco_hold_rule_nets $block
# Only the marker nets are free. Freeing the nets within 3 um of their cells as well
# (5,782 nets on lane run 11's ECO) left 4,205 markers after three passes, against 79.
if {$hold_others} {
    eco_hold_far_nets $block {} 0.0 $fixed
}
detailed_route -output_drc $::env(REPORTS_DIR)/route_fix_drc.rpt -droute_end_iter 10 -verbose 1
eco_release_held_nets $block

# A spacing marker against a held pin-access piece (eco_hold_access_*) is the phantom
# marker that flow/common/eco_hold.tcl describes: the piece is a special wire only while
# it is held. Such markers are counted apart and left to sign-off's DRC; any other,
# shorts against held wiring included, fails.
set left 0
set held 0
set marker ""
set kind ""
set report [open $::env(REPORTS_DIR)/route_fix_drc.rpt]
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
puts "route_fix: $left markers left, $held against held pin access"
if {$left > 0} {
    error "route_fix: $left markers left after the fix"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
if {[file normalize $fix_sdc] ne [file normalize $::env(RESULTS_DIR)/6_1_fill.sdc]} {
    file copy -force $fix_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
