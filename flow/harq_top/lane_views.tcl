# Lane abstract for the top level, one view a session
# VIEW_CORNER is slow, fast or typ for a Liberty view, or lef for the abstract LEF. With more
# than one corner loaded, every view gets the slow corner's clock-to-output, so each session
# loads one corner only. The lane's SDC is read without set_driving_cell, because the timing
# model would count the port driver into every arc.
# Run from the project root, where the SDC finds the files that it sources.

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set platform $::env(PLATFORM_DIR)
set lane_odb $::env(LANE_ODB)

set suffixes {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
    typ  {typ_1p20V_25C typ_1p20V_25C}
}

# The obstructions are widened to the whole die on every layer that the lane uses, so
# that the abstract depends only on the outline and the pins. A lane routed again then
# gives the same LEF, and the top need not be placed again for it.
if {$corner eq "lef"} {
    read_db $lane_odb
    write_abstract_lef -bloat_occupied_layers $view_dir/harq_lane.lef.raw
    set die [[ord::get_db_block] getDieArea]
    set die_rect [format "RECT %.3f %.3f %.3f %.3f ;" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
        [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
    set source [open $view_dir/harq_lane.lef.raw]
    set lef [open $view_dir/harq_lane.lef w]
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
    }
    close $source
    close $lef
    file delete $view_dir/harq_lane.lef.raw
    if {$widened == 0} {
        error "lane_views.tcl: the abstract has no obstruction to widen"
    }
    puts "lane_views: $widened obstructions widened to the die, $die_rect"
    exit
}

if {![dict exists $suffixes $corner]} {
    error "lane_views.tcl: unknown corner $corner"
}
lassign [dict get $suffixes $corner] cell_suffix sram_suffix
read_liberty $platform/lib/sg13g2_stdcell_$cell_suffix.lib
read_liberty $platform/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_$sram_suffix.lib
read_db $lane_odb

# SDC without set_driving_cell, commands that run over several lines included
set source [open $::env(LANE_SDC)]
set filtered [open $view_dir/harq_lane_view.sdc w]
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
set stem [file rootname $lane_odb]
set stage [string index [file tail $lane_odb] 0]

# The SDC is read as before the tree, so that no input delay names a reference pin: the
# check margins below replace every input delay, which OpenSTA can't do for one that does.
# The model itself takes no port delay.
set ::clock_tree_built 0
read_sdc $view_dir/harq_lane_view.sdc

# parasitics: sign-off's own extraction of the routed lane for the view's corner
# (VIEW_SPEF_DIR), else the flow's extraction once routed, else estimates from placement.
# The flow's SPEF is unscaled, where sign-off scales capacitance by 1.12 at the slow corner:
# views written from it gave the lane's read-out outputs of eco20 0.141 ns less
# clock-to-output at the slow corner than sign-off's extraction does, and the top's
# sign-off read +0.105 ns where flat timing read -0.047 ns on those paths.
source $platform/setRC.tcl
set corner_spef {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef typ typ_1p20V_25C.spef}
if {[info exists ::env(VIEW_SPEF_DIR)] && $::env(VIEW_SPEF_DIR) ne "" && [dict exists $corner_spef $corner]} {
    set spef [file join $::env(VIEW_SPEF_DIR) [dict get $corner_spef $corner]]
    if {![file readable $spef]} {
        puts "FAIL: lane_views: cannot read sign-off's extraction $spef"
        exit 1
    }
    read_spef $spef
    puts "lane_views: parasitics from $spef"
} elseif {[file exists $stem.spef]} {
    read_spef $stem.spef
} else {
    estimate_parasitics -placement
}
if {$stage >= 4} {
    set_propagated_clock [all_clocks]
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name harq_lane_$cell_suffix -cell_name harq_lane $view_dir/harq_lane_$corner.lib.model

# End-of-life derate on the check arcs
# write_timing_model sets every derate aside while it works, so its setup and hold arcs
# at the inputs leave the derate out of the lane's clock tree and input logic. Each check
# value is found again with the derates in place and written into the view. The delay
# arcs are left as written, because the top derates them as it does every cell, while a cell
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
                            puts "FAIL: lane_views: check role [$end check_role] from [get_full_name $port]"
                            exit 1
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
        puts "FAIL: lane_views: $model is not in ns"
        exit 1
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
                puts "FAIL: lane_views: no margin found for $key"
                exit 1
            }
            set found [expr {[dict get $plain {*}$key] * 1e9}]
            if {abs($found - $value) > 0.001} {
                puts "FAIL: lane_views: $key is $value ns in the model and [format %.5f $found] ns without derates here"
                exit 1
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
        puts "FAIL: lane_views: $replaced check values in the model, $expected margins found"
        exit 1
    }
    set target [open $path w]
    puts -nonewline $target [join $lines \n]
    close $target
    file delete $model
    puts "lane_views: $replaced check values derated, by at most [format %.4f $worst] ns"
}

set derated [input_margins]
unset_timing_derate
derate_checks $view_dir/harq_lane_$corner.lib.model $view_dir/harq_lane_$corner.lib [input_margins] $derated
