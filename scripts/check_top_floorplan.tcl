# Placed harq_top against its floorplan, scan and constraint targets, in one mode
# (TOP_MODE: func or shift). Run inside the top's ORFS setup (make top-check). Any departure,
# and anything that cannot be read, exits non-zero.

set ::top_failures {}
proc ::top_fail {message} {
    lappend ::top_failures $message
    puts "FAIL: $message"
}

# inputs
foreach name {TOP_MODE RESULTS_DIR REPORTS_DIR PLATFORM_DIR SCRIPTS_DIR CORNERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER HARQ_ROOT} {
    if {![info exists ::env($name)]} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
set mode $::env(TOP_MODE)
set odb_file [expr {[info exists ::env(TOP_ODB)] ? $::env(TOP_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set sdc_file [file join $::env(HARQ_ROOT) constraints harq_top_$mode.sdc]
set flow_dir [file join $::env(HARQ_ROOT) flow harq_top]
foreach file [list $odb_file $sdc_file $flow_dir/checks.tcl $flow_dir/strip.tcl] {
    if {![file readable $file]} {
        puts "FAIL: cannot read $file"
        exit 1
    }
}
puts "check: mode $mode, $odb_file, $sdc_file"

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_file
source $::env(PLATFORM_DIR)/setRC.tcl
source $flow_dir/checks.tcl
source $flow_dir/strip.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
harq_outline

# constraints: every name must match, so any warning while reading fails
set ::sdc_warnings {}
rename ::sta::sta_warn ::sta::sta_warn_unchecked
proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "STA-$id $message"
    ::sta::sta_warn_unchecked $id $message
}
if {[catch {read_sdc $sdc_file} message]} {
    top_fail "reading [file tail $sdc_file]: $message"
}
rename ::sta::sta_warn {}
rename ::sta::sta_warn_unchecked ::sta::sta_warn
foreach warning $::sdc_warnings {
    top_fail "[file tail $sdc_file]: $warning"
}

# unconstrained endpoints, unclocked registers, missing port delays, loops
set setup_report [file join $::env(REPORTS_DIR) check_setup_$mode.txt]
check_setup -verbose > $setup_report
set handle [open $setup_report]
set setup_text [string trim [read $handle]]
close $handle
if {$setup_text ne ""} {
    top_fail "check_setup in $mode mode:\n$setup_text"
}

# outline and lanes
set die [$block getDieArea]
lassign $::outline(die) die_x0 die_y0 die_x1 die_y1
if {abs([$die xMax] - round($die_x1 * $dbu)) > 1 || abs([$die yMax] - round($die_y1 * $dbu)) > 1} {
    top_fail "die is [ord::dbu_to_microns [$die xMax]] x [ord::dbu_to_microns [$die yMax]] um, the outline gives $die_x1 x $die_y1"
}
if {[catch {harq_check_lanes} message]} {
    top_fail $message
}

# keep-outs: no standard cell over a lane or its halo, or in a channel between lanes
set halo_x [expr {round(10.08 * $dbu)}]
set halo_y [expr {round(3.78 * $dbu)}]
set keepouts {}
set last [expr {$::outline(lanes) - 1}]
set core_y1 [[$block getCoreArea] yMax]
for {set i 0} {$i <= $last} {incr i} {
    set x0 [expr {round($::outline(lane_x,$i) * $dbu)}]
    set x1 [expr {round(($::outline(lane_x,$i) + $::outline(lane_width)) * $dbu)}]
    set y0 [expr {round($::outline(lane_y) * $dbu)}]
    lappend keepouts [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] $core_y1]
    if {$i < $last} {
        lappend keepouts [list $x1 $y0 [expr {round($::outline(lane_x,[expr {$i + 1}]) * $dbu)}] $core_y1]
    }
}
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend intruders [$inst getName]
            break
        }
    }
}
if {[llength $intruders] > 0} {
    top_fail "[llength $intruders] cells over a lane, in its halo or in a channel, for example [lrange $intruders 0 4]"
}

# utilization of the top's own area and of each placement region
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
puts [format "floorplan: %d cells without the lanes, %.0f um2, %.1f%% of the top's own rows (%.0f um2)" \
    $cells $cell_area [expr {100.0 * $cell_area / $row_area}] $row_area]
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set area 0.0
    foreach inst [$region getRegionInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set utilization [expr {100.0 * $area * $dbu * $dbu / ([$box getDX] * double([$box getDY]))}]
    puts [format "floorplan: region %s, %d cells, %.1f%%" [$region getName] [llength [$region getRegionInsts]] $utilization]
    if {$utilization > 75.0} {
        top_fail [format "region %s is %.1f%% full, over 75%%" [$region getName] $utilization]
    }
}
foreach name {input control readout} {
    if {[$block findRegion $name] eq "NULL"} {
        top_fail "no placement region $name"
    }
}

# pin sides
proc pin_side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [$bterm getBBox]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return inside
}
set west_column_x1 [expr {round($::outline(lane_x,0) * $dbu)}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
        top_fail "port $name is not placed"
        continue
    }
    switch -glob $name {
        llr_* { set want west }
        dec_* { set want east }
        default { set want south }
    }
    set side [pin_side $bterm]
    if {$side ne $want} {
        top_fail "port $name is on the $side edge, not the $want edge"
    }
    if {[regexp {^scan_(in|out)\[([4-7])\]$} $name -> direction chain]} {
        set lane [expr {$chain - 4}]
        set x [[$bterm getBBox] xMin]
        if {$x < round($::outline(lane_x,$lane) * $dbu) || $x > round(($::outline(lane_x,$lane) + $::outline(lane_width)) * $dbu)} {
            top_fail "port $name is not under u_lane$lane"
        }
    } elseif {[regexp {^scan_(in|out)\[[12]\]$} $name]} {
        if {[[$bterm getBBox] xMin] < round([lindex $::outline(east_box) 0] * $dbu)} {
            top_fail "port $name is not under the read-out column"
        }
    } elseif {$want eq "south" && [[$bterm getBBox] xMax] > $west_column_x1} {
        top_fail "port $name lies east of the west column"
    }
}
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set clock_layer [[[lindex [$clock_pin getBoxes] 0] getTechLayer] getName]
if {$clock_layer ne "Metal4"} {
    top_fail "clk enters on $clock_layer, not Metal4"
}

# routing layers: signals from MIN to MAX_ROUTING_LAYER, supply pins on TopMetal2 at the die's west and east edges
if {$::env(MIN_ROUTING_LAYER) ne "Metal2" || $::env(MAX_ROUTING_LAYER) ne "TopMetal1"} {
    top_fail "routing layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not Metal2 to TopMetal1"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne "TopMetal2" || ([$box xMin] != [$die xMin] && [$box xMax] != [$die xMax])} {
                    top_fail "supply pin [$bterm getName] on $layer away from the west and east edges"
                }
            } elseif {$layer eq "TopMetal2"} {
                top_fail "signal port [$bterm getName] on TopMetal2, which carries power"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[[$shape getTechLayer] getName] eq "TopMetal2"} {
                top_fail "net [$net getName] has wiring on TopMetal2"
                break
            }
        }
    }
}

# supplies: lane TopMetal1 pins under TopVia2, every pin on its net, each grid whole
set top_vias {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
            if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"} {
                lappend top_vias [list $net_name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
}
for {set i 0} {$i < $::outline(lanes)} {incr i} {
    set lane [$block findInst u_lane$i]
    if {$lane eq "NULL"} {
        continue
    }
    # pin shapes in die coordinates; the lanes are R0, which the lane check above holds
    lassign [$lane getLocation] origin_x origin_y
    foreach iterm [$lane getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            top_fail "u_lane$i/[$mterm getName] is on no net"
            continue
        }
        set bare 0
        set shapes 0
        foreach mpin [$mterm getMPins] {
            foreach pin_box [$mpin getGeometry] {
                if {[[$pin_box getTechLayer] getName] ne "TopMetal1"} {
                    continue
                }
                set pin_x0 [expr {[$pin_box xMin] + $origin_x}]
                set pin_y0 [expr {[$pin_box yMin] + $origin_y}]
                set pin_x1 [expr {[$pin_box xMax] + $origin_x}]
                set pin_y1 [expr {[$pin_box yMax] + $origin_y}]
                incr shapes
                set joined 0
                foreach via $top_vias {
                    lassign $via via_net x0 y0 x1 y1
                    if {$via_net eq [$net getName] && $x0 < $pin_x1 && $x1 > $pin_x0 && $y0 < $pin_y1 && $y1 > $pin_y0} {
                        set joined 1
                        break
                    }
                }
                if {!$joined} {
                    incr bare
                }
            }
        }
        if {$shapes == 0 || $bare > 0} {
            top_fail "u_lane$i/[$mterm getName]: $bare of $shapes TopMetal1 shapes reach no TopMetal2 via"
        }
    }
}
if {[catch {harq_check_supplies 1} message]} {
    top_fail $message
}

# scan chains: 0 to 2 on clk, 3 on pclk, 4 + i through u_lane<i> and on through clk flops of
# the top, each top scan flop on exactly one, the clk chains within 1% of each other
proc pass_through {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}
proc reach {net} {
    set loads {}
    set ports {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[pass_through $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                lappend loads $iterm
            }
        }
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
    }
    return [list $loads $ports]
}

# Top flops from a net to scan_out[chain], each on port's clock; gives their number.
proc walk_chain {chain port net after} {
    upvar #0 seen seen
    set length 0
    set last ""
    while 1 {
        lassign [reach $net] loads ports
        set next {}
        foreach iterm $loads {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend next [$iterm getInst]
            }
        }
        if {[llength $next] == 0} {
            if {"scan_out\[$chain\]" ni $ports} {
                top_fail "chain $chain breaks after [expr {$last eq {} ? $after : [$last getName]}]"
            }
            break
        }
        if {[llength $next] > 1} {
            top_fail "chain $chain forks after $length flops of the top"
            break
        }
        set flop [lindex $next 0]
        if {[dict exists $seen [$flop getName]]} {
            top_fail "chain $chain meets [$flop getName] a second time"
            break
        }
        dict set seen [$flop getName] $chain
        if {[scan_clock_port $flop] ne $port} {
            top_fail "chain $chain on $port holds [$flop getName], clocked from [scan_clock_port $flop]"
        }
        incr length
        set last $flop
        set net [[$flop findITerm Q] getNet]
    }
    if {$last ne "" && [string match *stage1* [$last getName]]} {
        top_fail "chain $chain ends on a synchronizer's first stage, [$last getName]"
    }
    if {$last ne ""} {
        set others [lsearch -all -inline -not -exact [lindex [reach [[$last findITerm Q] getNet]] 1] "scan_out\[$chain\]"]
        if {[llength $others] > 0} {
            top_fail "chain $chain ends on [$last getName], which drives [join $others {, }]"
        }
    }
    return $length
}

source $flow_dir/scan.tcl
set seen [dict create]
set clk_lengths {}
foreach {chain port} $::scan_chains {
    set start [$block findBTerm "scan_in\[$chain\]"]
    if {$start eq "NULL" || [$start getNet] eq "NULL"} {
        top_fail "chain $chain: scan_in\[$chain\] drives nothing"
        continue
    }
    set length [walk_chain $chain $port [$start getNet] "scan_in\[$chain\]"]
    puts "scan: chain $chain on $port, $length flops"
    if {$port eq "clk"} {
        lappend clk_lengths $length
    }
}
if {[catch {scan_lane_length} lane_length]} {
    top_fail "lane scan flops: $lane_length"
    set lane_length 0
}
for {set i 0} {$i < $::outline(lanes)} {incr i} {
    set chain [expr {4 + $i}]
    set start [$block findBTerm "scan_in\[$chain\]"]
    set ok 0
    if {$start ne "NULL" && [$start getNet] ne "NULL"} {
        lassign [reach [$start getNet]] loads ports
        foreach iterm $loads {
            if {[[$iterm getInst] getName] eq "u_lane$i" && [[$iterm getMTerm] getName] eq "scan_in"} {
                set ok 1
            }
        }
    }
    set lane [$block findInst u_lane$i]
    if {$lane eq "NULL" || [[$lane findITerm scan_out] getNet] eq "NULL"} {
        set ok 0
    }
    if {!$ok} {
        top_fail "chain $chain does not run from scan_in\[$chain\] through u_lane$i"
        continue
    }
    set tail [walk_chain $chain clk [[$lane findITerm scan_out] getNet] u_lane$i]
    puts "scan: chain $chain on clk, u_lane$i ($lane_length flops) and $tail flops of the top"
    lappend clk_lengths [expr {$lane_length + $tail}]
}
set missing 0
foreach flop [scan_flops] {
    if {![dict exists $seen [$flop getName]]} {
        incr missing
    }
}
if {$missing > 0} {
    top_fail "$missing scan flops are on no chain"
}
set longest [tcl::mathfunc::max 0 {*}$clk_lengths]
set shortest [tcl::mathfunc::min $longest {*}$clk_lengths]
puts "scan: clk chains from $shortest to $longest flops"
if {$longest - $shortest > $longest / 100} {
    top_fail "clk chains run from $shortest to $longest flops, more than 1% apart"
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && [$master findMTerm SCD] eq "NULL" && ![string match *lgcp* [$master getName]]} {
        top_fail "[$inst getName] ([$master getName]) is a flop without scan"
    }
}

# strip report and timing, for the record
harq_strip_report check_$mode
estimate_parasitics -placement
puts [format "timing: %s setup at the slow corner, WNS %.3f ns, TNS %.3f ns" $mode \
    [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max]]

if {[llength $::top_failures]} {
    puts "check: [llength $::top_failures] failures in $mode mode"
    exit 1
}
puts "check: $mode mode clean"
