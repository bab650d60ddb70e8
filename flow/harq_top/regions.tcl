# Placement regions for the units

source [file join [file dirname [info script]] outline.tcl]
set block [ord::get_db_block]
set lane_master [[ord::get_db] findMaster harq_lane]
outline_compute [ord::dbu_to_microns [$lane_master getWidth]] [ord::dbu_to_microns [$lane_master getHeight]]
lassign $::outline(core) core_x0 core_y0 core_x1 core_y1
set row $::outline(row)

# unit instances in each region
set ::region_units {
    input   {u_llr_in u_descrambler u_cb_addr_gen u_router}
    control {u_apb_regs u_cdc}
    readout {u_readout}
}

# A band along the pin edges stays outside the regions for the port buffers, which belong
# to no unit, and a gap is kept to the lanes for their halo. Region edges lie on the site
# and row grid, or cells at an edge fail the region check after detailed placement.
set pin_band 15.36
set lane_gap 10.08

proc region_members {units} {
    set members {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        foreach unit $units {
            if {[string match $unit/* $name]} {
                lappend members $inst
                break
            }
        }
    }
    return $members
}

proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

proc snap_site {x} {
    set core_x0 [lindex $::outline(core) 0]
    return [expr {$core_x0 + round(($x - $core_x0) / $::outline(site)) * $::outline(site)}]
}

proc snap_row {y} {
    set core_y0 [lindex $::outline(core) 1]
    return [expr {$core_y0 + round(($y - $core_y0) / $::outline(row)) * $::outline(row)}]
}

set members(input) [region_members [dict get $::region_units input]]
set members(control) [region_members [dict get $::region_units control]]
set members(readout) [region_members [dict get $::region_units readout]]
foreach name {input control readout} {
    if {[llength $members($name)] == 0} {
        utl::error FLW 20 "regions.tcl: no cells for region $name ([dict get $::region_units $name])"
    }
    set area($name) [cell_area $members($name)]
}

# West column: the input side at the south end, beside the strip, and control above it.
# About 900 nets leave the input side for the strip and only about 270 leave control for
# the strip, the read-out and the APB pins, so the input side's nets turn straight into
# the strip and control's cross the input region. (With control at the south end, the
# input side's nets crossed the APB registers and their clock gates, and global routing
# overflowed at the corner of u_lane0.) The column is shared out in proportion to cell
# area, so both regions fill alike.
set west_x0 [snap_site [expr {$core_x0 + $pin_band}]]
set west_x1 [snap_site [expr {$::outline(lane_x,0) - $lane_gap}]]
set input_y0 [snap_row [expr {$core_y0 + $pin_band}]]
set input_share [expr {$area(input) / ($area(control) + $area(input))}]
set split_y [snap_row [expr {$input_y0 + $input_share * ($core_y1 - $input_y0)}]]
set boxes(input) [list $west_x0 $input_y0 $west_x1 $split_y]
set boxes(control) [list $west_x0 $split_y $west_x1 $core_y1]

# East column: the read-out, with the decoder pins' band along the east edge.
set last_lane [expr {$::outline(lanes) - 1}]
set east_x0 [snap_site [expr {$::outline(lane_x,$last_lane) + $::outline(lane_width) + $lane_gap}]]
set boxes(readout) [list $east_x0 $core_y0 [snap_site [expr {$core_x1 - $pin_band}]] $core_y1]

foreach name {input control readout} {
    lassign $boxes($name) x0 y0 x1 y1
    set box_area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set utilization [expr {$area($name) / $box_area}]
    utl::info FLW 21 [format "region %-8s %5d cells %9.0f um2 in %7.1f x %6.1f um, utilization %.1f%%" \
        $name [llength $members($name)] $area($name) [expr {$x1 - $x0}] [expr {$y1 - $y0}] [expr {100.0 * $utilization}]]
    if {$utilization > 0.70} {
        utl::error FLW 22 "regions.tcl: region $name is over 70% full"
    }

    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $boxes($name) {ord::microns_to_dbu $value}]
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $members($name) {
        $group addInst $inst
        $region addInst $inst
    }
}
