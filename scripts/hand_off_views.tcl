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
set ::clock_tree_built 1
read_sdc $view_dir/${level}_view_$kind.sdc
file delete $view_dir/${level}_view_$kind.sdc

# The integrating level's SDC derates the block's arcs as it does every cell's, so the
# view is written without the block's own derates to avoid applying them twice.
unset_timing_derate
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$cell_suffix -cell_name $level $view_dir/${level}_$kind.lib
puts "views: ${level}_$kind.lib from [file tail $spef]"
