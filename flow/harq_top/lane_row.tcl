# Lane row closed above the lane pins, for every global route of the top: the route
# stage's (global_route.tcl) and the timing ECO's (eco.tcl). Sets row_box in the caller.
# The lanes block Metal1 to TopMetal1, so the only ways past them outside the strip are the
# plain channels and the margin north of the row. A strip net from a register high in the
# west column has two L-shaped routes of the same length to the strip beside u_lane1: down
# the column and along the strip, or along the die's north margin and down a channel. The
# router took the second for 42 nets, where nothing else runs, and the repair after global
# routing then put its buffers on them, where no row can take them (75 of 807 buffers,
# DPL-0036; runs/top_route.rst). No top net has a pin there, so the row is closed on every
# routing layer from 15 um above the lanes' south edge. The box stops 15 um inside the
# outer lanes' west and east edges, so that a global-route cell that a lane covers in part
# keeps the tracks beside the lane for the columns' own nets.
source [file join [file dirname [info script]] outline.tcl]
set lane_master [[ord::get_db] findMaster harq_lane]
outline_compute [ord::dbu_to_microns [$lane_master getWidth]] [ord::dbu_to_microns [$lane_master getHeight]]
set last_lane [expr {$::outline(lanes) - 1}]
set row_box [list [expr {$::outline(lane_x,0) + 15.0}] [expr {$::outline(lane_y) + 15.0}] \
    [expr {$::outline(lane_x,$last_lane) + $::outline(lane_width) - 15.0}] [lindex $::outline(die) 3]]
foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set_global_routing_region_adjustment $row_box -layer $layer -adjustment 1.0
}
