# Clock trunk: one buffered tree of equal branches along the strip
# The trunk runs from the clk pin at the south-west corner along the middle of the strip
# to the point halfway between the lanes, splits twice and drives each lane's clock pin.
# The top's own registers hang off two taps, one beside u_lane0's last trunk buffer for
# the west column and one beside u_lane3's for the read-out, so that the short paths
# between them and those lanes share one branch. A chain of buffers behind each tap
# carries the clock to its column and adds the delay that balances the tap's tree
# against the lanes' own trees.
#
# Stages and pitch (doc/top_physical.rst, Clock trunk). On the trunk's double-width
# Metal5 a 1 mm segment has about 0.34 kohm and 0.1 pF, so its wire delay is some 20 ps
# and a trunk stage costs what its buffer costs (about 0.15 ns at the slow corner with
# the end-of-life derate). The trunk therefore takes few, strong stages: sg13g2_buf_16
# (TOP_TRUNK_CELL) at most TOP_TRUNK_SEGMENT um apart, within the 0.4 ns clock transition
# limit. Each buffer stands on the trunk's row, clear of the TopMetal1 stripes (whose via
# stacks block Metal2 to Metal5 over every rail) and of the other trunk buffers, so that
# the router reaches its pins by a via stack from the trunk's Metal4 and Metal5; the
# last buffer of each lane branch stands under the lane's clock pin, so that its output
# goes straight up on Metal4. The trunk buffers are locked against the legalizer.
source [file join [file dirname [info script]] outline.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set lane_master [[ord::get_db] findMaster harq_lane]
outline_compute [ord::dbu_to_microns [$lane_master getWidth]] [ord::dbu_to_microns [$lane_master getHeight]]
lassign $::outline(core) core_x0 core_y0 core_x1 core_y1
# Hook scripts run inside a procedure, so what the procedures below share is global.
set ::buffer_master [[ord::get_db] findMaster $::env(TOP_TRUNK_CELL)]
set ::tap_master [[ord::get_db] findMaster sg13g2_buf_8]
if {$::buffer_master eq "NULL"} {
    utl::error FLW 93 "trunk.tcl: no cell $::env(TOP_TRUNK_CELL)"
}
set ::segment_max $::env(TOP_TRUNK_SEGMENT)
set ::trunk_y [expr {($core_y0 + $::outline(lane_y)) / 2.0}]
set ::row_y0 [expr {$core_y0 + round(($::trunk_y - $core_y0) / $::outline(row)) * $::outline(row)}]

# x ranges kept free of trunk buffers: the TopMetal1 stripes with their via stacks (1 um
# either side) and the buffers already placed (one site either side)
set ::keep_out {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { continue }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} { continue }
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ne "TopMetal1"} { continue }
            set x0 [ord::dbu_to_microns [$box xMin]]
            set x1 [ord::dbu_to_microns [$box xMax]]
            if {$x1 - $x0 > 20.0 || [$box getDY] < [$box getDX]} { continue }
            lappend ::keep_out [list [expr {$x0 - 1.0}] [expr {$x1 + 1.0}] stripe]
        }
    }
}
if {[llength $::keep_out] == 0} {
    utl::error FLW 94 "trunk.tcl: no TopMetal1 stripes found"
}
set ::placed_boxes {}

# The first legal x at or next to x (alternately east and west by one site) where a cell
# of the given width on the given row meets no keep-out
proc trunk_free_x {x width row_y} {
    set site $::outline(site)
    for {set step 0} {$step < 400} {incr step} {
        set shift [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
        set x0 [expr {$x + $shift}]
        set x1 [expr {$x0 + $width}]
        set clear 1
        foreach keep $::keep_out {
            lassign $keep k0 k1 kind
            if {$x1 > $k0 && $x0 < $k1} { set clear 0; break }
        }
        if {$clear} {
            foreach placed $::placed_boxes {
                lassign $placed p0 p1 py
                if {abs($py - $row_y) < 0.01 && $x1 + $site > $p0 && $x0 - $site < $p1} { set clear 0; break }
            }
        }
        if {$clear} { return $x0 }
    }
    utl::error FLW 95 "trunk.tcl: no free place for a trunk buffer near x $x"
}

# A trunk buffer whose lower-left corner is as near x as the keep-outs allow, on the row
# `row` rows below the trunk's. With `pin_x`, x is the spot that the output pin must
# cover (the buffer's X finger at 6 um from its west edge).
# With `site_x`, the cell goes exactly there on the trunk's row, mirrored in x if `mirror`.
proc trunk_buffer {name net x y {master ""} {row 0} {locked 1} {site_x ""} {mirror 0}} {
    set block [ord::get_db_block]
    if {$master eq ""} { set master $::buffer_master }
    set core_x0 [lindex $::outline(core) 0]
    set width [ord::dbu_to_microns [$master getWidth]]
    set row_y [expr {$::row_y0 - $row * $::outline(row)}]
    if {$site_x ne ""} {
        set row_y $::row_y0
    } elseif {$row == 0 && $y == $::trunk_y} {
        set site_x [expr {$core_x0 + round(($x - $width / 2.0 - $core_x0) / $::outline(site)) * $::outline(site)}]
        set site_x [trunk_free_x $site_x $width $row_y]
    } else {
        set core_y0 [lindex $::outline(core) 1]
        set row_y [expr {$core_y0 + round(($y - $core_y0) / $::outline(row)) * $::outline(row)}]
        set site_x [expr {$core_x0 + round(($x - $width / 2.0 - $core_x0) / $::outline(site)) * $::outline(site)}]
        set site_x [trunk_free_x $site_x $width $row_y]
    }
    lappend ::placed_boxes [list $site_x [expr {$site_x + $width}] $row_y]
    # A locked cell is never flipped by the legalizer, so it takes its row's orientation here.
    set orient ""
    foreach placement_row [$block getRows] {
        if {[lindex [$placement_row getOrigin] 1] == [ord::microns_to_dbu $row_y]} {
            set orient [$placement_row getOrient]
            break
        }
    }
    if {$orient eq ""} {
        utl::error FLW 96 "trunk.tcl: no row at y $row_y for $name"
    }
    if {$mirror} {
        set orient [dict get {R0 MY MX R180} $orient]
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $site_x] [ord::microns_to_dbu $row_y]
    $inst setPlacementStatus [expr {$locked ? "LOCKED" : "PLACED"}]
    [$inst findITerm A] connect $net
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    lappend ::trunk_nets $output
    incr ::trunk_buffers
    set ::last_inst $inst
    return $output
}

# Buffers evenly along a straight run, the last one at the far end
proc trunk_run {prefix net x0 x1 y} {
    set count [expr {max(1, int(ceil(abs($x1 - $x0) / $::segment_max - 1e-9)))}]
    for {set index 1} {$index <= $count} {incr index} {
        set x [expr {$x0 + ($x1 - $x0) * $index / double($count)}]
        set net [trunk_buffer ${prefix}_$index $net $x $y]
    }
    return $net
}

# The placement regions have served global placement. The detailed placer stalls in
# region mode here (see regroup.tcl), so they are removed before the tree's legalization.
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# lane clock pins
set clk_net [[$block findBTerm clk] getNet]
for {set lane 0} {$lane < $::outline(lanes)} {incr lane} {
    set inst [$block findInst u_lane$lane]
    if {$inst eq "NULL"} {
        utl::error FLW 90 "trunk.tcl: no instance u_lane$lane"
    }
    set lane_pin($lane) [$inst findITerm clk]
    if {[$lane_pin($lane) getNet] ne $clk_net} {
        utl::error FLW 91 "trunk.tcl: u_lane$lane/clk is not on the clk net"
    }
    set box [$lane_pin($lane) getBBox]
    set ::pin_x($lane) [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# top sinks, split at the strip's centre between the two taps
set centre_x [expr {($::pin_x(1) + $::pin_x(2)) / 2.0}]
# Clock gates go on taps of their own with fewer stages, because the registers behind a
# gate get a tree of their own below it and come 0.5 to 1.0 ns after the ungated ones.
foreach side {west east} {
    set sinks($side) {}
    set gates($side) {}
}
foreach iterm [$clk_net getITerms] {
    set inst [$iterm getInst]
    if {[string match u_lane* [$inst getName]]} { continue }
    lassign [$inst getLocation] x y
    set side [expr {[ord::dbu_to_microns $x] < $centre_x ? "west" : "east"}]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gates($side) $iterm
    } else {
        lappend sinks($side) $iterm
    }
}
foreach iterm [concat $sinks(west) $sinks(east) $gates(west) $gates(east)] { $iterm disconnect }
for {set lane 0} {$lane < $::outline(lanes)} {incr lane} { $lane_pin($lane) disconnect }

# Spots of the last lane delay stages
# The last delay stage (below) stands under the lane's clock pin with an output finger
# on the pin's column, so that trunk_drops.tcl can draw the drop as one straight Metal4
# run. Of the cell's fingers only the one 1.92 um from its west edge lies on the site
# grid, or the one 1.92 um from its east edge when the cell is mirrored, so the first of
# the two spots that no keep-out covers is held before any other trunk buffer is placed.
# The stages before it and the branch's last buffer follow one buffer width and two
# sites apart, towards the pair point.
set stages $::env(TOP_LANE_DELAY_STAGES)
set finger_x 1.92
set buffer_width [ord::dbu_to_microns [$::buffer_master getWidth]]
set stage_step [expr {$buffer_width + 2 * $::outline(site)}]
for {set lane 0} {$lane < $::outline(lanes)} {incr lane} {
    set ::stage_site($lane) ""
    foreach mirror {0 1} offset [list $finger_x [expr {$buffer_width - $finger_x}]] {
        set site_x [expr {$::pin_x($lane) - $offset}]
        set sites [expr {($site_x - [lindex $::outline(core) 0]) / $::outline(site)}]
        if {abs($sites - round($sites)) > 0.001} { continue }
        if {abs([trunk_free_x $site_x $buffer_width $::row_y0] - $site_x) < 0.001} {
            set ::stage_site($lane) $site_x
            set ::stage_mirror($lane) $mirror
            break
        }
    }
    if {$stages > 0} {
        if {$::stage_site($lane) eq ""} {
            utl::error FLW 97 [format "trunk.tcl: no free spot puts a finger of the last delay stage on lane %d's pin at x %.3f um" \
                $lane $::pin_x($lane)]
        }
        lappend ::placed_boxes [list $::stage_site($lane) [expr {$::stage_site($lane) + $buffer_width}] $::row_y0]
        set ::stage_x($lane) [expr {$::stage_site($lane) + $buffer_width / 2.0}]
    } else {
        set ::stage_x($lane) $::pin_x($lane)
    }
}

# entry and the run to the centre
set ::trunk_nets [list $clk_net]
set ::trunk_buffers 0
set clock_x [ord::dbu_to_microns [lindex [[$block findBTerm clk] getFirstPinLocation] 1]]
set entry [trunk_buffer clk_trunk_entry $clk_net [expr {$clock_x + 2.0}] $::trunk_y]
set centre [trunk_run clk_trunk_main $entry $clock_x $centre_x $::trunk_y]

# two levels of equal branches
set ::pair_x(west) [expr {($::pin_x(0) + $::pin_x(1)) / 2.0}]
set ::pair_x(east) [expr {($::pin_x(2) + $::pin_x(3)) / 2.0}]
set pair_net(west) [trunk_run clk_trunk_west $centre $centre_x $::pair_x(west) $::trunk_y]
set pair_net(east) [trunk_run clk_trunk_east $centre $centre_x $::pair_x(east) $::trunk_y]

# Lane branches
foreach lane {0 1 2 3} side {west west east east} {
    set ::towards_pair($lane) [expr {$::pair_x($side) > $::pin_x($lane) ? 1 : -1}]
    set ::last_x($lane) [expr {$::stage_x($lane) + $::towards_pair($lane) * $stages * $stage_step}]
    set lane_net($lane) [trunk_run clk_trunk_lane$lane $pair_net($side) $::pair_x($side) $::last_x($lane) $::trunk_y]
    set ::lane_last($lane) $::last_inst
}

# Lane delay stages
# Each lane's own tree spreads its registers over about 0.6 ns, and the read-out's gated
# registers come up to 0.1 ns after the latest of them, so the lanes' earliest registers
# set the skew across the domain. TOP_LANE_DELAY_STAGES buffers under each lane's pin
# move every lane register later by one buffer's delay. The taps stay twins of the
# branch's last trunk buffer, so the top's own registers keep their arrival.
for {set lane 0} {$lane < $::outline(lanes)} {incr lane} {
    for {set stage 1} {$stage < $stages} {incr stage} {
        set x [expr {$::last_x($lane) - $::towards_pair($lane) * $stage * $stage_step}]
        set lane_net($lane) [trunk_buffer clk_trunk_lane${lane}_delay_$stage $lane_net($lane) $x $::trunk_y]
    }
    if {$stages > 0} {
        set lane_net($lane) [trunk_buffer clk_trunk_lane${lane}_delay_$stages $lane_net($lane) $::pin_x($lane) $::trunk_y \
            "" 0 1 $::stage_site($lane) $::stage_mirror($lane)]
    }
    $lane_pin($lane) connect $lane_net($lane)
}

# Taps for the top's own registers
# Each tap buffer is a twin of its lane's last trunk buffer, fed by the same net. The chain
# behind it has TAP_STAGES buffers (flow config) spread out to the column it serves.
proc tap_chain {name lane target_x stages row} {
    set feed [[$::lane_last($lane) findITerm A] getNet]
    set y [expr {$::trunk_y - 3.78 * $row}]
    set net [trunk_buffer clk_tap_${name}_0 $feed $::last_x($lane) $y $::buffer_master $row 1]
    for {set index 1} {$index <= $stages} {incr index} {
        set x [expr {$::last_x($lane) + ($target_x - $::last_x($lane)) * $index / double($stages)}]
        set net [trunk_buffer clk_tap_${name}_$index $net $x $y $::tap_master $row 0]
    }
    return $net
}

set west_edge [lindex $::outline(west_box) 2]
set east_edge [lindex $::outline(east_box) 0]
set tap_net(west) [tap_chain west 0 $west_edge $::env(TOP_TAP_WEST_STAGES) 1]
set tap_net(east) [tap_chain east 3 $east_edge $::env(TOP_TAP_EAST_STAGES) 1]
set roots [list $tap_net(west) $tap_net(east)]
foreach side {west east} lane {0 3} edge [list $west_edge $east_edge] {
    foreach iterm $sinks($side) { $iterm connect $tap_net($side) }
    if {[llength $gates($side)] == 0} { continue }
    set gate_net($side) [tap_chain ${side}_gates $lane $edge $::env(TOP_TAP_GATE_STAGES) 2]
    foreach iterm $gates($side) { $iterm connect $gate_net($side) }
    lappend roots $gate_net($side)
}

# The nets behind the taps are the roots of the trees that the tree builder makes.
foreach net $roots {
    set ::trunk_nets [lsearch -all -inline -not -exact $::trunk_nets $net]
}

# The trunk and the tap chains take twice the minimum width and spacing on Metal4 and
# Metal5; the global route step keeps clock nets on those two layers.
set widths {}
set spacings {}
foreach name {Metal4 Metal5} {
    set layer [$tech findLayer $name]
    lappend widths $name [ord::dbu_to_microns [expr {2 * [$layer getWidth]}]]
    lappend spacings $name [ord::dbu_to_microns [expr {2 * [$layer getSpacing]}]]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $::trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
global_connect

# Trees are built only below the taps, under the clock gates and on pclk. The trunk is
# left as placed. The tree builder splits the net list at spaces, so it goes as one
# string with the names as they stand in the database.
set tree_nets [list [[[$block findBTerm pclk] getNet] getName]]
foreach net $roots { lappend tree_nets [$net getName] }
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} { continue }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend tree_nets [$gated getName] }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets -clk_nets [join $tree_nets " "]]
utl::info FLW 92 [format "trunk: %d buffers, %d west and %d east sinks on the taps, %d nets for the tree builder" \
    $::trunk_buffers [expr {[llength $sinks(west)] + [llength $gates(west)]}] \
    [expr {[llength $sinks(east)] + [llength $gates(east)]}] [llength $tree_nets]]
