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
set ::clock_tree_built [expr {$stage >= 4}]
read_sdc $view_dir/harq_lane_view.sdc

# The top's SDC derates the lane's arcs as it does every cell's, so the view is written
# without the lane's own derates to avoid applying them twice.
unset_timing_derate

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
write_timing_model -library_name harq_lane_$cell_suffix -cell_name harq_lane $view_dir/harq_lane_$corner.lib
