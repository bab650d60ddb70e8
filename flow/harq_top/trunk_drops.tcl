# Drops from the lane delay stages to the lane clock pins, before detailed routing
# Left to the router, each drop ran on Metal2 and Metal3 through the strip and entered the
# pin on a minimum-width Metal4 stub, against the trunk rule. trunk.tcl puts an output
# finger of the last delay stage on the pin's column, so the drop is drawn here as a via
# stack on that finger and one Metal4 run on the trunk's rule up into the pin. The net is
# then held as fixed wiring for the detailed route (eco_hold.tcl), so that the other nets
# keep the rule's spacing from it, and trunk_drops_release.tcl gives it back afterwards.
source [file join [file dirname [info script]] .. common eco_hold.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set metal4 [$tech findLayer Metal4]
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
    utl::error FLW 120 "trunk_drops.tcl: no non-default rule clock_trunk"
}
set metal4_rule [$rule getLayerRule $metal4]
set vias {}
foreach name {Via1_YY_s Via2_YX_s Via3_XY} {
    set via [$tech findVia $name]
    if {$via eq "NULL"} {
        utl::error FLW 121 "trunk_drops.tcl: no via $name"
    }
    lappend vias $via
}
set half_cut [expr {[ord::microns_to_dbu 0.13]}]

set drops 0
foreach lane_inst [$block getInsts] {
    if {![[$lane_inst getMaster] isBlock]} { continue }
    set pin [$lane_inst findITerm clk]
    set net [$pin getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $::env(TOP_TRUNK_CELL)} {
        utl::error FLW 122 "trunk_drops.tcl: [$lane_inst getName]/clk is not driven by a $::env(TOP_TRUNK_CELL)"
    }

    # pin column and the output finger under it
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set cell [$driver getInst]
    lassign [$cell getLocation] cell_x cell_y
    set width [[$cell getMaster] getWidth]
    set height [[$cell getMaster] getHeight]
    set orient [$cell getOrient]
    if {$orient ni {R0 MX MY R180}} {
        utl::error FLW 126 "trunk_drops.tcl: [$cell getName] stands $orient"
    }
    set mirrored [expr {$orient in {MY R180}}]
    set flipped [expr {$orient in {MX R180}}]
    set y ""
    foreach mpin [[$driver getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
            if {$mirrored} {
                set x0 [expr {$cell_x + $width - [$geometry xMax]}]
                set x1 [expr {$cell_x + $width - [$geometry xMin]}]
            } else {
                set x0 [expr {$cell_x + [$geometry xMin]}]
                set x1 [expr {$cell_x + [$geometry xMax]}]
            }
            if {[$geometry getDY] > [$geometry getDX] && $x0 <= $x - $half_cut && $x1 >= $x + $half_cut} {
                set middle [expr {([$geometry yMin] + [$geometry yMax]) / 2}]
                set y [expr {$cell_y + ($flipped ? $height - $middle : $middle)}]
            }
        }
    }
    if {$y eq ""} {
        utl::error FLW 123 "trunk_drops.tcl: no output finger of [$cell getName] on the column of [$lane_inst getName]/clk"
    }
    # the run ends with the rule's half width inside the pin's top edge
    set top [expr {[$pin_box yMax] - [$metal4_rule getWidth] / 2}]

    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [$tech findLayer Metal1] ROUTED
    $encoder addPoint $x $y
    $encoder addITerm $driver
    foreach via $vias {
        set junction [$encoder addTechVia $via]
    }
    $encoder newPath $junction ROUTED $metal4_rule
    $encoder addPoint $x $top
    $encoder addITerm $pin
    $encoder end

    set shapes [eco_hold_net $net]
    if {$shapes != 4} {
        utl::error FLW 127 "trunk_drops.tcl: [$net getName] held as $shapes shapes, not the stack and the run"
    }
    incr drops
    utl::info FLW 124 [format "trunk_drops: %s from %s, Metal4 at x %.3f um from y %.3f to %.3f um, %d shapes held" \
        [$net getName] [$cell getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $top] $shapes]
}
if {$drops == 0} {
    utl::error FLW 125 "trunk_drops.tcl: no lane clock pin found"
}
