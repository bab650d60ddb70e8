# Horizontal track use of the strip under the lane row
#
# Every lane blocks Metal1 to TopMetal1, so a net whose pins lie on both sides of a cut
# through the lane row crosses that cut in the strip. We count such nets at a cut in each gap
# of the row and compare them with the strip's Metal3 and Metal5 tracks. Before placement a
# cell in a placement region stands at its region's centre, and other cells are not counted.
# Tie cells are left out: they sit beside their loads once placed.

proc harq_strip_x {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [$inst isPlaced]} {
        set box [$iterm getBBox]
        return [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set region [$inst getRegion]
    if {$region ne "NULL"} {
        set box [lindex [$region getBoundaries] 0]
        return [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    return {}
}

proc harq_strip_tracks {layer_name y0 y1} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        utl::error FLW 40 "strip report: no tracks on $layer_name"
    }
    set count 0
    foreach y [$grid getGridY] {
        if {$y >= $y0 && $y < $y1} {
            incr count
        }
    }
    return $count
}

proc harq_strip_report {stage} {
    harq_outline
    set block [ord::get_db_block]
    set y0 [ord::microns_to_dbu [lindex $::outline(strip_box) 1]]
    set y1 [ord::microns_to_dbu $::outline(lane_y)]
    set tracks 0
    foreach layer {Metal3 Metal5} {
        set count($layer) [harq_strip_tracks $layer $y0 $y1]
        incr tracks $count($layer)
    }

    # cuts: west of u_lane0, each channel, east of the last lane
    set last [expr {$::outline(lanes) - 1}]
    set width $::outline(lane_width)
    set cuts [list [list "west of u_lane0" [expr {$::outline(lane_x,0) - 5.0}]]]
    for {set i 0} {$i < $last} {incr i} {
        set x [expr {($::outline(lane_x,$i) + $width + $::outline(lane_x,[expr {$i + 1}])) / 2.0}]
        lappend cuts [list "east of u_lane$i" $x]
    }
    lappend cuts [list "east of u_lane$last" [expr {$::outline(lane_x,$last) + $width + 5.0}]]

    set spans {}
    set unknown 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set xs {}
        set partial 0
        set constant 0
        foreach iterm [$net getITerms] {
            if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                set constant 1
            }
        }
        if {$constant} {
            continue
        }
        foreach iterm [$net getITerms] {
            set x [harq_strip_x $iterm]
            if {$x eq ""} {
                set partial 1
            } else {
                lappend xs $x
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        if {$partial} {
            incr unknown
        }
        if {[llength $xs] > 1} {
            lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
        }
    }

    set file_name $::env(REPORTS_DIR)/strip_tracks_$stage.rpt
    set report [open $file_name w]
    puts $report "Strip tracks at $stage"
    puts $report [format "strip y %.2f to %.2f um: %d Metal3 and %d Metal5 tracks" \
        [ord::dbu_to_microns $y0] [ord::dbu_to_microns $y1] $count(Metal3) $count(Metal5)]
    if {$unknown > 0} {
        puts $report "$unknown nets have cells outside every region and not yet placed; those cells are left out"
    }
    puts $report ""
    puts $report [format "%-18s %10s %8s %8s %6s" cut x_um wires tracks use]
    foreach cut $cuts {
        lassign $cut name x
        set x_dbu [ord::microns_to_dbu $x]
        set wires 0
        foreach span $spans {
            if {[lindex $span 0] < $x_dbu && $x_dbu < [lindex $span 1]} {
                incr wires
            }
        }
        set line [format "%-18s %10.1f %8d %8d %5.1f%%" $name $x $wires $tracks [expr {100.0 * $wires / $tracks}]]
        puts $report $line
        utl::info FLW 41 "strip $line"
    }
    close $report
}
