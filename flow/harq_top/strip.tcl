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

# Strip repeaters
#
# A net that crosses a cut through the lane row, or ends on a lane pin, is a strip net, an
# input port's net included. Each
# is given a path: from its driver straight to a row of the strip, along that row to its
# farthest load on that side, and up or down to that load. Repeaters stand on the path at
# equal steps no longer than TOP_STRIP_PITCH (doc/top_physical.rst derives it), in the
# net's own row, and each load hangs on the last repeater before it. They are placed on
# free sites of that row, so that legalization leaves them where they are, and held
# fixed while the cells that repair adds are placed again (regroup.tcl). They are not
# dont_touch, since repair then stops on any net that ends on one (RSZ-3006).

proc harq_strip_point {iterm_or_bterm} {
    set box [$iterm_or_bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# position along a path of corner points, and the distance to it, of the point nearest to (x, y)
proc harq_strip_project {path x y} {
    set best_distance inf
    set best_position 0
    set start 0
    foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
        if {$x0 == $x1} {
            set py [expr {max(min($y, max($y0, $y1)), min($y0, $y1))}]
            set px $x0
        } else {
            set px [expr {max(min($x, max($x0, $x1)), min($x0, $x1))}]
            set py $y0
        }
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best_position [expr {$start + abs($px - $x0) + abs($py - $y0)}]
        }
        set start [expr {$start + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return [list $best_position $best_distance]
}

# point at a position along a path
proc harq_strip_at {path position} {
    set start 0
    foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$position <= $start + $length || $length == 0} {
            set fraction [expr {$length == 0 ? 0.0 : double($position - $start) / $length}]
            return [list [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]]
        }
        set start [expr {$start + $length}]
    }
    return [lrange $path end-1 end]
}

proc harq_strip_get {dictionary key} {
    if {[dict exists $dictionary $key]} {
        return [dict get $dictionary $key]
    }
    return {}
}

proc harq_strip_length {path} {
    set total 0
    foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
        set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $total
}

# A free spot for a cell of the given width in the row nearest to (x, y), searched outward
# site by site. Spots taken by earlier repeaters are kept in ::strip_taken, one site apart.
proc harq_strip_spot {x y width} {
    set best ""
    foreach row $::strip_rows {
        lassign $row row_y x0 x1
        if {$x < $x0 || $x >= $x1} { continue }
        if {$best eq "" || abs($row_y - $y) < abs([lindex $best 0] - $y)} {
            set best $row
        }
    }
    if {$best eq ""} {
        utl::error FLW 45 "strip repeaters: no row at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
    }
    lassign $best row_y x0 x1
    set site $::strip_site
    set origin [expr {$x0 + (($x - $x0) / $site) * $site}]
    for {set step 0} {$step < 2000} {incr step} {
        foreach sign {1 -1} {
            set left [expr {$origin + $sign * $step * $site}]
            if {$left < $x0 || $left + $width > $x1} { continue }
            set free 1
            foreach {taken_left taken_right} [harq_strip_get $::strip_taken $row_y] {
                if {$left < $taken_right + $site && $taken_left < $left + $width + $site} {
                    set free 0
                    break
                }
            }
            if {$free} {
                dict lappend ::strip_taken $row_y $left [expr {$left + $width}]
                return [list $left $row_y]
            }
        }
    }
    utl::error FLW 46 "strip repeaters: row at [ord::dbu_to_microns $row_y] um is full near [ord::dbu_to_microns $x] um"
}

proc harq_strip_repeaters {pitch_um cell_name max_fanout} {
    harq_outline
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell_name]
    if {$master eq "NULL"} {
        utl::error FLW 47 "strip repeaters: no cell $cell_name"
    }
    set pitch [ord::microns_to_dbu $pitch_um]
    set lane_y [ord::microns_to_dbu $::outline(lane_y)]
    set west_edge [ord::microns_to_dbu $::outline(lane_x,0)]
    set last [expr {$::outline(lanes) - 1}]
    set east_edge [ord::microns_to_dbu [expr {$::outline(lane_x,$last) + $::outline(lane_width)}]]

    # strip rows, south to north
    set ::strip_rows {}
    set ::strip_taken [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend ::strip_rows [list [$box yMin] [$box xMin] [$box xMax]]
        set ::strip_site [[$row getSite] getWidth]
    }
    set strip_ys [lsort -integer -unique [lmap row $::strip_rows {
        expr {[lindex $row 0] + [$master getHeight] <= $lane_y - [ord::microns_to_dbu 3.78] ? [lindex $row 0] : -1}
    }]]
    set strip_ys [lsearch -all -inline -not -exact $strip_ys -1]

    # strip nets
    set nets {}
    set wide 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL RESET SCAN}} { continue }
        set driver ""
        set loads {}
        set on_lane 0
        set xs {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { set driver tie; break }
            if {[[$inst getMaster] isBlock]} { set on_lane 1 }
            lappend xs [lindex [harq_strip_point $iterm] 0]
            if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {$driver eq "tie"} { continue }
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            if {[llength $ports] > 1 || $driver ne "" || [[lindex $ports 0] getIoType] ne "INPUT"} { continue }
            set driver [lindex $ports 0]
            lappend xs [lindex [harq_strip_point $driver] 0]
        }
        if {$driver eq "" || [llength $loads] == 0} { continue }
        set x_min [tcl::mathfunc::min {*}$xs]
        set x_max [tcl::mathfunc::max {*}$xs]
        if {!$on_lane && !($x_min < $west_edge && $x_max > $west_edge) && !($x_min < $east_edge && $x_max > $east_edge)} {
            continue
        }
        if {[llength $loads] > $max_fanout} {
            incr wide
            continue
        }
        lappend nets [list $net $driver $loads]
    }

    set count 0
    set repeated 0
    set index 0
    foreach entry $nets {
        lassign $entry net driver loads
        lassign [harq_strip_point $driver] xd yd
        set row_y [lindex $strip_ys [expr {$index % [llength $strip_ys]}]]
        set chained 0
        foreach side {east west} {
            set far ""
            set far_distance 0
            set side_loads {}
            foreach load $loads {
                lassign [harq_strip_point $load] x y
                if {($side eq "east") != ($x >= $xd)} { continue }
                lappend side_loads $load
                if {abs($x - $xd) >= $far_distance} {
                    set far_distance [expr {abs($x - $xd)}]
                    set far $load
                }
            }
            if {$far eq ""} { continue }
            lassign [harq_strip_point $far] xf yf
            set path [list $xd $yd $xd $row_y $xf $row_y $xf $yf]
            set total [harq_strip_length $path]
            set stages [expr {int(ceil(double($total) / $pitch - 1e-9))}]
            if {$stages < 2} { continue }
            set step [expr {double($total) / $stages}]

            # loads by the segment that they hang on, 0 being the driver's own
            set segment_loads [dict create]
            foreach load $side_loads {
                lassign [harq_strip_point $load] x y
                set position [lindex [harq_strip_project $path $x $y] 0]
                set segment [expr {min($stages - 1, int($position / $step))}]
                dict lappend segment_loads $segment $load
            }

            # from the far end back, each repeater takes its segment's loads and the next repeater
            set next ""
            for {set segment [expr {$stages - 1}]} {$segment >= 1} {incr segment -1} {
                set pins [harq_strip_get $segment_loads $segment]
                if {$next ne ""} { lappend pins $next }
                if {[llength $pins] == 0} { continue }
                lassign [harq_strip_at $path [expr {round($segment * $step)}]] x y
                set name strip_repeater_[incr count]
                set inst [odb::dbInst_create $block $master $name]
                set output [odb::dbNet_create $block ${name}_net]
                $output setSigType [$net getSigType]
                foreach pin $pins {
                    $pin disconnect
                    $pin connect $output
                }
                [$inst findITerm A] connect $net
                [$inst findITerm X] connect $output
                lassign [harq_strip_spot $x $y [$master getWidth]] left bottom
                $inst setLocation $left $bottom
                $inst setPlacementStatus PLACED
                set next [$inst findITerm A]
                set chained 1
            }
        }
        incr repeated $chained
        incr index
    }
    utl::info FLW 48 [format "strip repeaters: %d %s every %.0f um at most on %d of %d strip nets, %d nets over %d loads left to repair" \
        $count $cell_name $pitch_um $repeated [llength $nets] $wide $max_fanout]
}
