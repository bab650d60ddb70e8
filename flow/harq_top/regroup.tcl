# Ahead of detailed placement: the cells that repair added are placed again by an
# incremental global placement, which keeps them off the lanes and spreads them. Repair
# puts buffers along Steiner trees that cross the lanes and piles them up at the region
# edges (up to three times the area of a 20 um square in places), more than the detailed
# placer can legalize (DPL-0036). Cells that then lie inside a placement region join it.
#
# The detailed placer's region mode then still stopped on cells in open parts of the
# read-out region (DPL-0017, cannot place instance) and ran for over half an hour, while
# without regions it legalized the same placement in seconds. So the regions are taken off
# for detailed placement, and place_checks.tcl puts them back with the same members and
# checks that the members stayed inside.

set block [ord::get_db_block]
set list_file $::env(OBJECTS_DIR)/global_place_insts.txt
if {![file readable $list_file]} {
    utl::error FLW 82 "regroup.tcl: no instance list from global placement ($list_file)"
}
set handle [open $list_file]
set ::harq_placed_cells [dict create]
foreach name [split [read $handle] \n] {
    dict set ::harq_placed_cells $name 1
}
close $handle

# The gap between a region and the lanes has no rows, so a cell there joins the region too.
proc join_regions {} {
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu 12.0]
    set lane_master [[ord::get_db] findMaster harq_lane]
    set first_lane_x [[$block findInst u_lane0] getLocation]
    set first_lane_x [lindex $first_lane_x 0]
    set joined 0
    foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        set group [lindex [$region getGroups] 0]
        set x0 [$box xMin]
        set x1 [$box xMax]
        if {$x1 <= $first_lane_x} {
            incr x1 $reach
        } else {
            incr x0 -$reach
        }
        foreach inst [$block getInsts] {
            if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
                continue
            }
            lassign [$inst getLocation] x y
            if {$x >= $x0 && $x < $x1 && $y >= [$box yMin] && $y < [$box yMax]} {
                $region addInst $inst
                $group addInst $inst
                incr joined
            }
        }
    }
    return $joined
}

# Setup repair before the repair cells are placed again, so that placement is judged
# with the sizing and buffering that the long wires across the strip need.
# ORFS does not pass SETUP_SLACK_MARGIN to this step, so the flow's 0.1 ns stands here.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100

set joined [join_regions]
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $::harq_placed_cells [$inst getName]]} {
        $inst setPlacementStatus NONE
        incr added
    }
}
utl::info FLW 80 "$added cells from repair, $joined of them joined the region they were put in"

# Port buffers stay where global placement put them. The incremental placement pulled the
# buffer of scan_out[6] 2.6 mm into the read-out column, towards the end of its lane chain,
# and left the port on a weak buffer at the end of that wire.
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend port_buffers $inst
        }
    }
}

global_placement -incremental -density $::env(PLACE_DENSITY) -skip_io
foreach inst $port_buffers {
    $inst setPlacementStatus PLACED
}
utl::info FLW 84 "[llength $port_buffers] port buffers held in place"
utl::info FLW 81 "[join_regions] more cells joined a region after the incremental placement"

# regions set aside for detailed placement
set ::harq_regions {}
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set members [lmap inst [$region getRegionInsts] {$inst getName}]
    lappend ::harq_regions [list [$region getName] [$region getRegionType] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $members]
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
