# Boundary slack of a level's Liberty view against the level timed flat
# Run from the project root, where the SDC finds the files that it sources.

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

proc need {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            fail "$name is not set"
        }
    }
}

proc readable {files} {
    foreach file $files {
        if {![file readable $file] || [file size $file] == 0} {
            fail "missing or empty $file"
        }
    }
}

need {COMPARE_SIDE}
set side $::env(COMPARE_SIDE)

# judgement of the flat and view CSVs (tclsh)
if {$side eq "compare"} {
    need {COMPARE_FLAT COMPARE_VIEW COMPARE_TOLERANCE}
    set tolerance $::env(COMPARE_TOLERANCE)
    set tables {}
    foreach which {flat view} {
        set files [split $::env(COMPARE_[string toupper $which])]
        readable $files
        foreach path $files {
            set source [open $path]
            set header [gets $source]
            if {$header ne "corner,direction,group,setup_ns,hold_ns"} {
                fail "$path has no result header"
            }
            while {[gets $source line] >= 0} {
                set fields [split $line ,]
                if {[llength $fields] != 5} {
                    fail "cannot read the line '$line' of $path"
                }
                lassign $fields corner direction group setup hold
                foreach value [list $setup $hold] {
                    if {$value ne "none" && ![string is double -strict $value]} {
                        fail "cannot read the line '$line' of $path"
                    }
                }
                dict set tables $which [list $corner $direction $group] [list $setup $hold]
            }
            close $source
        }
    }
    if {![dict exists $tables flat] || ![dict exists $tables view]} {
        fail "a side has no results"
    }
    set flat [dict get $tables flat]
    set view [dict get $tables view]
    foreach key [dict keys $flat] {
        if {![dict exists $view $key]} { fail "port group $key is in the flat results only" }
    }
    foreach key [dict keys $view] {
        if {![dict exists $flat $key]} { fail "port group $key is in the view's results only" }
    }

    set misses {}
    set compared 0
    set worst {}
    puts [format "compare: %-6s %-7s %-24s %-6s %10s %10s %9s" corner ports group check flat_ns view_ns diff_ns]
    foreach key [lsort [dict keys $flat]] {
        lassign $key corner direction group
        foreach check {setup hold} flat_value [dict get $flat $key] view_value [dict get $view $key] {
            if {$flat_value eq "none" && $view_value eq "none"} continue
            if {$flat_value eq "none" || $view_value eq "none"} {
                lappend misses "$corner $direction $group $check: a path on one side only (flat $flat_value, view $view_value)"
                continue
            }
            set diff [expr {$view_value - $flat_value}]
            incr compared
            puts [format "compare: %-6s %-7s %-24s %-6s %10.4f %10.4f %+9.4f" $corner $direction $group $check \
                $flat_value $view_value $diff]
            set summary [list $corner $direction $check]
            if {![dict exists $worst $summary] || abs($diff) > abs([lindex [dict get $worst $summary] 0])} {
                dict set worst $summary [list $diff $group $flat_value $view_value]
            }
            if {abs($diff) > $tolerance} {
                lappend misses [format "%s %s %s %s: view %.4f ns, flat %.4f ns, %+.4f ns beyond %.4f ns" \
                    $corner $direction $group $check $view_value $flat_value $diff $tolerance]
            }
        }
    }
    if {$compared == 0} {
        fail "no port group has a timed path"
    }
    foreach summary [lsort [dict keys $worst]] {
        lassign [dict get $worst $summary] diff group flat_value view_value
        puts [format "compare: largest difference, %s %s %s: %+.4f ns at %s (flat %.4f, view %.4f)" \
            {*}$summary $diff $group $flat_value $view_value]
    }
    foreach miss $misses { puts "FAIL: $miss" }
    if {[llength $misses]} {
        puts "compare: FAIL, [llength $misses] of the slacks differ by more than $tolerance ns or are one-sided"
        exit 1
    }
    puts "compare: PASS, $compared slacks within $tolerance ns"
    exit 0
}

need {FLOW_HOME COMPARE_CORNER COMPARE_LEVEL COMPARE_SDC COMPARE_CSV}
set corner $::env(COMPARE_CORNER)
set level $::env(COMPARE_LEVEL)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set suffixes {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C} typ {typ_1p20V_25C typ_1p20V_25C}}
if {![dict exists $suffixes $corner]} {
    fail "unknown corner $corner"
}
lassign [dict get $suffixes $corner] cell_suffix sram_suffix
set libraries [list $platform/lib/sg13g2_stdcell_$cell_suffix.lib $platform/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_$sram_suffix.lib]

# An error that no check foresaw is a failure too.
if {[catch {

# design
# The flat side reads the level's netlist and SPEF, and at the top the lane's netlist and
# SPEF under each lane instance. The view side links a wrapper with the level's ports
# around one instance of its view.
if {$side eq "flat"} {
    need {COMPARE_NETLIST COMPARE_SPEF}
    set netlists [list $::env(COMPARE_NETLIST)]
    if {[info exists ::env(COMPARE_LANE_NETLIST)] && $::env(COMPARE_LANE_NETLIST) ne ""} {
        need {COMPARE_LANE_SPEF}
        lappend netlists $::env(COMPARE_LANE_NETLIST)
        readable [list $::env(COMPARE_LANE_SPEF)]
    }
    readable [concat $libraries $netlists [list $::env(COMPARE_SPEF) $::env(COMPARE_SDC)]]
    foreach library $libraries { read_liberty $library }
    foreach netlist $netlists { read_verilog $netlist }
    link_design $level
    read_spef $::env(COMPARE_SPEF)
    if {[llength $netlists] > 1} {
        set lanes [get_cells -quiet -filter "ref_name == harq_lane" *]
        if {![llength $lanes]} {
            fail "$level has no harq_lane instance"
        }
        foreach lane $lanes {
            if {![get_property $lane is_hierarchical]} {
                fail "[get_full_name $lane] is no harq_lane from $::env(COMPARE_LANE_NETLIST)"
            }
            read_spef -path [get_full_name $lane] $::env(COMPARE_LANE_SPEF)
        }
    }
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        fail "the annotation report has no driver count"
    }
    puts "compare: flat $level, $unannotated drivers without parasitics"
} elseif {$side eq "view"} {
    need {COMPARE_NETLIST COMPARE_LIB}
    readable [list $::env(COMPARE_NETLIST) $::env(COMPARE_LIB) $::env(COMPARE_SDC)]
    readable $libraries
    foreach library $libraries { read_liberty $library }
    read_liberty $::env(COMPARE_LIB)
    if {[sta::find_liberty_cell $level] eq "NULL"} {
        fail "$::env(COMPARE_LIB) has no cell $level"
    }

    # wrapper ports as the netlist declares them, in the lines after its module header
    set source [open $::env(COMPARE_NETLIST)]
    set header ""
    set declarations {}
    while {[gets $source line] >= 0} {
        if {$header eq ""} {
            if {[regexp "^module\\s+$level\\M" $line]} { set header $line }
            continue
        }
        if {![regexp {\);} $header]} {
            append header " " $line
        } elseif {[regexp {^\s*(input|output|inout)\M} $line]} {
            lappend declarations "  [string trim $line]"
        } elseif {[string trim $line] ne ""} {
            break
        }
    }
    close $source
    if {![regexp {\(([^)]*)\);} $header -> port_list] || ![llength $declarations]} {
        fail "$::env(COMPARE_NETLIST) has no module $level with ports"
    }
    set ports [lmap port [split $port_list ,] { string trim $port }]
    set connections [join [lmap port $ports { string cat ".$port" "($port)" }] ",\n    "]
    set wrapper [file rootname $::env(COMPARE_CSV)]_wrapper.v
    set target [open $wrapper w]
    puts $target "module ${level}_wrapper ([join $ports {, }]);"
    puts $target [join $declarations \n]
    puts $target "  $level u_view (\n    $connections);"
    puts $target "endmodule"
    close $target
    read_verilog $wrapper
    link_design ${level}_wrapper
} else {
    fail "unknown side $side"
}

# constraints
# The SDC is read as the views are written, without set_driving_cell, because a view's
# check and clock-to-output arcs take no slew at its clock pin. It is read as before the
# tree, so that its port delays count from the clock's edge at the port on both sides,
# where a wrapper has no register to give a mean arrival. The derates apply to the view's
# delay arcs as to every cell, as at the level above.
set source [open $::env(COMPARE_SDC)]
set sdc [file rootname $::env(COMPARE_CSV)].sdc
set filtered [open $sdc w]
set dropping 0
while {[gets $source line] >= 0} {
    if {!$dropping && [regexp {^\s*set_driving_cell\M} $line]} {
        set dropping 1
    }
    if {!$dropping} {
        puts $filtered $line
    }
    if {$dropping && ![regexp {\\$} $line]} {
        set dropping 0
    }
}
close $source
close $filtered
set ::clock_tree_built 0
read_sdc $sdc
set_propagated_clock [all_clocks]

# worst slack of a port group, or none
proc group_slack {direction ports delay} {
    set ends [find_timing_paths -$direction $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { return none }
    set slack [tcl::mathfunc::min {*}[lmap end $ends { $end slack }]]
    return [format %.4f [sta::time_sta_ui $slack]]
}

# port groups, one a bus or single port, clocks left out
set groups {}
foreach {direction ports} [list from [all_inputs -no_clocks] to [all_outputs]] {
    foreach port $ports {
        regsub {\[\d+\]$} [get_full_name $port] {} group
        dict lappend groups [list $direction $group] $port
    }
}
set target [open $::env(COMPARE_CSV) w]
puts $target "corner,direction,group,setup_ns,hold_ns"
set timed 0
dict for {key ports} $groups {
    lassign $key direction group
    set setup [group_slack $direction $ports max]
    set hold [group_slack $direction $ports min]
    if {$setup ne "none" || $hold ne "none"} { incr timed }
    puts $target [join [list $corner [expr {$direction eq "from" ? "input" : "output"}] $group $setup $hold] ,]
}
close $target
puts "compare: $side $level $corner, [dict size $groups] port groups, $timed of them timed"
if {$timed == 0} {
    fail "no port group of $level has a timed path"
}

} message]} {
    fail "$side $corner: $message"
}
exit 0
