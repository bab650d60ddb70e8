# Hand-off views of one level from its final database, one kind a session
# VIEW_KIND is physical (LEF with antenna data, netlist) or a corner (slow, typ, fast) for a
# Liberty view. Run from the project root, where the SDCs find the files that they source.

set level $::env(VIEW_LEVEL)
set kind $::env(VIEW_KIND)
set view_dir $::env(VIEW_DIR)
set platform $::env(PLATFORM_DIR)
set odb $::env(VIEW_ODB)

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

if {![file readable $odb]} {
    fail "cannot read $odb"
}

# antenna figures of every pin in a set of LEF files: {master {pin {gate diff}}}
# A pin that lists its area on several layers has one gate, so the largest entry is kept.
proc read_antenna {files} {
    set found {}
    foreach path $files {
        set source [open $path]
        set macro ""
        set pin ""
        while {[gets $source line] >= 0} {
            if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
                set pin ""
            } elseif {$macro ne "" && [regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
                dict set found $macro $pin {0.0 0.0}
            } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
                set pin ""
            } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> what area]} {
                lassign [dict get $found $macro $pin] gate diff
                if {$what eq "GATE"} {
                    set gate [expr {max($gate, $area)}]
                } else {
                    set diff [expr {max($diff, $area)}]
                }
                dict set found $macro $pin [list $gate $diff]
            }
        }
        close $source
    }
    return $found
}

if {$kind eq "physical"} {
    read_db $odb
    set block [ord::get_db_block]

    # netlist of every cell with a signal pin; fillers carry only the supplies
    set fillers {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
            }
            if {$signals == 0} { lappend fillers [$master getName] }
        }
    }
    write_verilog -remove_cells $fillers $view_dir/$level.v
    set left_out 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $fillers} { incr left_out }
    }
    puts "views: netlist $level.v, [expr {[llength [$block getInsts]] - $left_out}] instances, $left_out fillers left out ([join [lsort -unique $fillers] {, }])"

    # abstract, then each signal pin's gate and diffusion area from the cells behind it
    write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef.raw
    set antenna [read_antenna [split $::env(VIEW_ANTENNA_LEFS)]]
    set pin_lines {}
    set bare {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
        set gate 0.0
        set diff 0.0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            set mterm [$iterm getMTerm]
            set name [$master getName]
            if {![dict exists $antenna $name]} {
                fail "no LEF of $name among VIEW_ANTENNA_LEFS"
            }
            if {![dict exists $antenna $name [$mterm getName]]} continue
            lassign [dict get $antenna $name [$mterm getName]] cell_gate cell_diff
            if {[$mterm getIoType] eq "INPUT"} { set gate [expr {$gate + $cell_gate}] }
            set diff [expr {$diff + $cell_diff}]
        }
        set lines {}
        if {$diff > 0} { lappend lines [format "    ANTENNADIFFAREA %.4f ;" $diff] }
        if {$gate > 0} {
            lappend lines "    ANTENNAMODEL OXIDE1 ;" [format "    ANTENNAGATEAREA %.4f ;" $gate]
        }
        if {![llength $lines]} { lappend bare [$bterm getName] }
        dict set pin_lines [$bterm getName] $lines
    }

    # Obstructions are widened to the whole die on every layer in use, as in the lane view
    # that the top was built with, so that the abstract depends only on the outline and pins.
    set die [$block getDieArea]
    set die_rect [format "RECT %.3f %.3f %.3f %.3f ;" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
        [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
    set source [open $view_dir/$level.lef.raw]
    set lef [open $view_dir/$level.lef w]
    set pin ""
    set added 0
    set in_obs 0
    set widened 0
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
        if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
        if {$in_obs && [regexp {^(\s*)RECT\M} $line -> indent]} {
            set line "$indent$die_rect"
            incr widened
        }
        puts $lef $line
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
        if {$pin ne "" && [regexp {^\s*USE\s} $line] && [dict exists $pin_lines $pin]} {
            foreach extra [dict get $pin_lines $pin] { puts $lef $extra }
            incr added
            set pin ""
        }
    }
    close $source
    close $lef
    file delete $view_dir/$level.lef.raw
    if {$widened == 0} {
        fail "the abstract has no obstruction to widen"
    }
    if {$added != [dict size $pin_lines]} {
        fail "antenna data went to $added of [dict size $pin_lines] signal pins"
    }
    puts "views: abstract $level.lef, $widened obstructions widened to the die, antenna data on [expr {$added - [llength $bare]}] of $added signal pins"
    if {[llength $bare]} {
        puts "views: pins without antenna data (no gate or diffusion behind them): [join $bare { }]"
    }
    exit
}

# Liberty view of one corner
# With more than one corner loaded, every view gets the slow corner's clock-to-output, so
# each session loads one corner only. The SDC is read without set_driving_cell, because the
# timing model would count the port driver into every arc.
set suffixes {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
    typ  {typ_1p20V_25C typ_1p20V_25C}
}
if {![dict exists $suffixes $kind]} {
    fail "unknown view kind $kind"
}
lassign [dict get $suffixes $kind] cell_suffix sram_suffix
read_liberty $platform/lib/sg13g2_stdcell_$cell_suffix.lib
read_liberty $platform/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_$sram_suffix.lib
if {[info exists ::env(VIEW_BLOCK_LIBS)]} {
    foreach lib [split $::env(VIEW_BLOCK_LIBS)] {
        set path [string map [list %c $kind] $lib]
        if {![file readable $path]} { fail "cannot read $path" }
        read_liberty $path
    }
}
read_db $odb

set spef $::env(VIEW_SPEF)
if {![file readable $spef]} {
    fail "cannot read $spef"
}
read_spef $spef

set source [open $::env(VIEW_SDC)]
set filtered [open $view_dir/${level}_view_$kind.sdc w]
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

# The SDC is read as before the tree, so that no input delay names a reference pin: the
# check margins below replace every input delay, which OpenSTA can't do for one that does.
# The model itself takes no port delay.
set ::clock_tree_built 0
read_sdc $view_dir/${level}_view_$kind.sdc
file delete $view_dir/${level}_view_$kind.sdc

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$cell_suffix -cell_name $level $view_dir/${level}_$kind.lib.model
puts "views: ${level}_$kind.lib from [file tail $spef]"

# End-of-life derate on the check arcs
# write_timing_model sets every derate aside while it works, so its setup and hold arcs
# at the inputs leave the derate out of the block's clock tree and input logic. Each check
# value is found again with the derates in place and written into the view. The delay
# arcs are left as written, because the chip derates them as it does every cell, while a cell
# delay derate never reaches a check arc.
proc input_margins {} {
    set types {setup setup recovery setup hold hold removal hold}
    set inputs [all_inputs -no_clocks]
    set margins {}
    foreach clock [all_clocks] {
        set sources [get_property $clock sources]
        if {![llength $sources]} continue
        # a virtual copy of the clock launches every input at time 0, as the model's default arrival does
        set launch view_launch_[get_name $clock]
        if {![llength [get_clocks -quiet $launch]]} {
            create_clock -name $launch -period [get_property $clock period] -waveform [$clock waveform]
        }
        set_input_delay 0 -clock $launch $inputs
        foreach port $inputs {
            foreach side {max min} {
                foreach rf {rise fall} {
                    set ends [find_timing_paths -path_delay $side -${rf}_from $port -endpoint_path_count 1 \
                        -group_path_count 1000000]
                    foreach end $ends {
                        set edge [$end target_clk_edge]
                        if {[$end is_output_delay] || $edge eq "NULL"} continue
                        if {[get_name [$edge clock]] ne [get_name $clock]} continue
                        if {![dict exists $types [$end check_role]]} {
                            fail "check role [$end check_role] from [get_full_name $port]"
                        }
                        set data [$end data_arrival_time]
                        set latency [$end target_clk_delay]
                        set margin [expr {$side eq "max" ? $data - $latency + [$end margin] : $latency - $data + [$end margin]}]
                        set type [dict get $types [$end check_role]]_[string map {^ rising v falling} [$edge transition]]
                        foreach source $sources {
                            set key [list [get_full_name $port] [get_full_name $source] $type $rf]
                            if {![dict exists $margins {*}$key] || $margin > [dict get $margins {*}$key]} {
                                dict set margins {*}$key $margin
                            }
                        }
                    }
                }
            }
        }
    }
    return $margins
}

# Check values of the model, each replaced by its derated margin, to the view. Every check
# arc must match the margin found here without derates to 1 ps, so that the search above
# is known to find what write_timing_model found.
proc derate_checks {model path plain derated} {
    set source [open $model]
    set text [read $source]
    close $source
    if {![regexp {time_unit\s*:\s*"1ns"} $text]} {
        fail "$model is not in ns"
    }
    set lines {}
    set pin ""
    set related ""
    set type ""
    set rf ""
    set replaced 0
    set worst 0.0
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\("(.+)"\)} $line -> pin]} { set type "" }
        if {[regexp {^\s*timing\(\)} $line]} { lassign {"" "" ""} related type rf }
        regexp {^\s*related_pin\s*:\s*"(.+)"} $line -> related
        regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
        regexp {^\s*(rise|fall)_constraint\(} $line -> rf
        if {[regexp {^(setup|hold)_} $type] && $rf ne "" && [regexp {^(\s*values\(")([^"]+)("\).*)$} $line -> head value tail]} {
            set key [list $pin $related $type $rf]
            if {![dict exists $plain {*}$key] || ![dict exists $derated {*}$key]} {
                fail "no margin found for $key"
            }
            set found [expr {[dict get $plain {*}$key] * 1e9}]
            if {abs($found - $value) > 0.001} {
                fail "$key is $value ns in the model and [format %.5f $found] ns without derates here"
            }
            set value [expr {[dict get $derated {*}$key] * 1e9}]
            set worst [expr {max($worst, abs($value - $found))}]
            set line $head[format %.5f $value]$tail
            incr replaced
            set rf ""
        }
        lappend lines $line
    }
    set expected 0
    dict for {pin clocks} $plain { dict for {clock types} $clocks { dict for {type sides} $types { incr expected [dict size $sides] } } }
    if {$replaced != $expected} {
        fail "$replaced check values in the model, $expected margins found"
    }
    set target [open $path w]
    puts -nonewline $target [join $lines \n]
    close $target
    file delete $model
    puts "views: $replaced check values derated, by at most [format %.4f $worst] ns"
}

set derated [input_margins]
unset_timing_derate
derate_checks $view_dir/${level}_$kind.lib.model $view_dir/${level}_$kind.lib [input_margins] $derated
