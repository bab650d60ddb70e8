# Scan chains of the top's own flops
# Chains 0 to 2 take the clk flops and chain 3 the pclk flops. Chain 4 + i runs through
# u_lane<i>, whose scan input the RTL wires, and goes on from the lane's scan output through
# a share of the top's clk flops to scan_out[4 + i]. A chain is stitched by name first, so
# that no scan pin is ever left open, and again by location after global placement.

set ::scan_chains {0 clk 1 clk 2 clk 3 pclk}
set ::scan_lanes 4

proc scan_net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Clock port behind a flop's clock pin, through buffers, inverters and clock gates
proc scan_clock_port {flop} {
    set iterm [$flop findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set iterm ""
        foreach pin {CLK A} {
            set input [$cell findITerm $pin]
            if {$input ne "NULL"} {
                set iterm $input
                break
            }
        }
        if {$iterm eq ""} {
            return ""
        }
    }
    return ""
}

# A synchronizer's first stage must not end a chain, nor a flop that drives a port (at
# global placement through the port's buffer): its output then reaches a scan port. The
# scan_out port that an earlier stitch left on a flop does not count.
proc scan_can_end {flop} {
    if {[string match *stage1* [$flop getName]]} {
        return 0
    }
    set pending [list [[$flop findITerm Q] getNet]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {![string match scan_out* [$bterm getName]]} {
                return 0
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [scan_is_buffer [$iterm getInst]]} {
                lappend pending [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    return 1
}

# Moves a scan output port from its constant driver to a chain's last net. The constant's
# tie cell goes once it drives nothing.
proc scan_drive_port {port net} {
    set old_net [$port getNet]
    if {$old_net eq $net} {
        return
    }
    if {$old_net ne "NULL"} {
        $port disconnect
        set loads 0
        foreach iterm [$old_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
            foreach iterm [$old_net getITerms] {
                if {[string match *tie* [[[$iterm getInst] getMaster] getName]]} {
                    odb::dbInst_destroy [$iterm getInst]
                }
            }
            if {[llength [$old_net getITerms]] == 0} {
                odb::dbNet_destroy $old_net
            }
        }
    }
    $port connect $net
}

proc scan_is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# Net that feeds the head of a chain: the port's own net, or the net behind the port buffer
# once placement has added one.
proc scan_head_net {port name} {
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $port connect $net
    }
    while 1 {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1 || ![scan_is_buffer [[lindex $loads 0] getInst]]} {
            return $net
        }
        set buffer [[lindex $loads 0] getInst]
        set next ""
        foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal]} {
                set next [$iterm getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return $net
        }
        set net $next
    }
}

# Pin that takes the end of a chain: the port itself, or the input of the port buffer in
# front of it.
proc scan_tail_sink {port} {
    set sink $port
    set net [$port getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![scan_is_buffer [$driver getInst]]} {
            break
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            break
        }
        set sink $input
        set net [$input getNet]
    }
    return $sink
}

proc scan_drive_sink {sink net} {
    if {[string match *dbBTerm* $sink]} {
        scan_drive_port $sink $net
    } elseif {[$sink getNet] ne $net} {
        $sink disconnect
        $sink connect $net
    }
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

# Snake order: 100 um columns from west to east, up and down in turn.
proc scan_location_order {flops} {
    set keyed {}
    set column_width [ord::microns_to_dbu 100.0]
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set column [expr {$x / $column_width}]
        set key [expr {$column % 2 == 0 ? $y : -$y}]
        lappend keyed [list $column $key $flop]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Out and back: east through the northern half of a chain's flops and west through the
# southern half, so that both ends of every chain lie near the scan ports in the south-west.
# With west set, the chain runs west through the northern half and back east.
proc scan_out_and_back {flops {direction east}} {
    set ys [lsort -integer [lmap flop $flops {lindex [$flop getLocation] 1}]]
    set middle [lindex $ys [expr {[llength $ys] / 2}]]
    set north {}
    set south {}
    foreach flop $flops {
        if {[lindex [$flop getLocation] 1] >= $middle} {
            lappend north $flop
        } else {
            lappend south $flop
        }
    }
    set north [scan_location_order $north]
    set south [scan_location_order $south]
    if {$direction eq "west"} {
        return [concat [lreverse $north] $south]
    }
    return [concat $north [lreverse $south]]
}

proc scan_order {flops order} {
    if {$order eq "location"} {
        return [scan_location_order $flops]
    }
    set named [lmap flop $flops {list [$flop getName] $flop}]
    return [lmap entry [lsort -dictionary -index 0 $named] {lindex $entry 1}]
}

# Scan flops of one lane, counted in the lane's netlist view
proc scan_lane_length {} {
    if {![info exists ::env(TOP_LANE_VIEWS)]} {
        utl::error FLW 77 "scan: TOP_LANE_VIEWS is not set"
    }
    set netlist $::env(TOP_LANE_VIEWS)/harq_lane.v
    if {[catch {open $netlist} channel]} {
        utl::error FLW 78 "scan: cannot read $netlist"
    }
    set text [read $channel]
    close $channel
    set count [regexp -all -line {^\s*sg13g2_sdf\w*\s} $text]
    if {$count == 0} {
        utl::error FLW 79 "scan: no scan flops in $netlist"
    }
    return $count
}

proc scan_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The top's flops nearest the run from a lane's scan output pin down to its scan_out port,
# taken out of the pool. The strip under the lanes holds none of the top's flops, so the
# tail reaches out to the nearer column and comes back to the port under its lane.
proc scan_lane_tail {pool_name pin port count} {
    upvar $pool_name pool
    lassign $pin pin_x pin_y
    lassign $port port_x port_y
    set x0 [expr {min($pin_x, $port_x)}]
    set x1 [expr {max($pin_x, $port_x)}]
    set y0 [expr {min($pin_y, $port_y)}]
    set y1 [expr {max($pin_y, $port_y)}]
    set keyed {}
    foreach flop $pool {
        lassign [$flop getLocation] x y
        set distance [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
        lappend keyed [list $distance $flop]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set tail [lmap entry [lrange $keyed 0 [expr {$count - 1}]] {lindex $entry 1}]
    set pool [lmap entry [lrange $keyed $count end] {lindex $entry 1}]
    if {[llength $tail] == 0} {
        return {}
    }
    set sum 0
    foreach flop $tail {
        incr sum [lindex [$flop getLocation] 0]
    }
    return [scan_out_and_back $tail [expr {$sum / [llength $tail] < $pin_x ? "west" : "east"}]]
}

# Manhattan length from point to point along a chain, in um
proc scan_wire {start flops finish} {
    set points [list $start {*}[lmap flop $flops {$flop getLocation}] $finish]
    set length 0
    lassign [lindex $points 0] previous_x previous_y
    foreach point [lrange $points 1 end] {
        lassign $point x y
        incr length [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
        lassign $point previous_x previous_y
    }
    return [expr {round([ord::dbu_to_microns $length])}]
}

proc harq_scan_stitch {order} {
    set block [ord::get_db_block]
    set scan_enable [$block findBTerm scan_en]
    if {$scan_enable eq "NULL"} {
        utl::error FLW 70 "scan: no scan_en port"
    }
    set enable_net [$scan_enable getNet]
    if {$enable_net eq "NULL"} {
        set enable_net [odb::dbNet_create $block scan_en]
        $scan_enable connect $enable_net
    }

    # sort the flops by clock port
    foreach flop [scan_flops] {
        set port [scan_clock_port $flop]
        if {$port ni {clk pclk}} {
            utl::error FLW 71 "scan: [$flop getName] is clocked from '$port', neither clk nor pclk"
        }
        lappend domain($port) $flop
    }
    foreach {chain port} $::scan_chains {
        lappend chains_of($port) $chain
        if {![info exists domain($port)]} {
            utl::error FLW 72 "scan: no flops on $port"
        }
    }

    # Lane chains take enough clk flops that they come to the length of chains 0 to 2.
    set lane_length [scan_lane_length]
    set chain_count [expr {[llength $chains_of(clk)] + $::scan_lanes}]
    set share [expr {([llength $domain(clk)] + $::scan_lanes * $lane_length) / $chain_count}]
    set tail_length [expr {max(0, $share - $lane_length)}]
    set pool [scan_order $domain(clk) $order]
    for {set lane 0} {$lane < $::scan_lanes} {incr lane} {
        set chain [expr {4 + $lane}]
        set inst [$block findInst u_lane$lane]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$inst eq "NULL" || $scan_out eq "NULL"} {
            utl::error FLW 76 "scan: no u_lane$lane or scan_out\[$chain\]"
        }
        set lane_pin [$inst findITerm scan_out]
        set head($chain) [scan_net_of $lane_pin "u_lane${lane}_scan_out"]
        set start($chain) [scan_centre [$lane_pin getBBox]]
        if {$order eq "location"} {
            set members($chain) [scan_lane_tail pool $start($chain) [scan_centre [$scan_out getBBox]] $tail_length]
        } else {
            set cut [expr {[llength $pool] - $tail_length}]
            set members($chain) [lrange $pool $cut end]
            set pool [lrange $pool 0 [expr {$cut - 1}]]
        }
        set clock($chain) clk
        set lane_flops($chain) $lane_length
        set first($chain) u_lane$lane
    }
    set domain(clk) $pool

    # share each domain's remaining flops out among its chains
    foreach port [array names chains_of] {
        set ordered [scan_order $domain($port) $order]
        set count [llength $chains_of($port)]
        set total [llength $ordered]
        for {set i 0} {$i < $count} {incr i} {
            set chain [lindex $chains_of($port) $i]
            set chain_flops [lrange $ordered [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
            if {$order eq "location"} {
                set chain_flops [scan_out_and_back $chain_flops]
            }
            set scan_in [$block findBTerm "scan_in\[$chain\]"]
            if {$scan_in eq "NULL"} {
                utl::error FLW 74 "scan: no scan_in port for chain $chain"
            }
            set members($chain) $chain_flops
            set head($chain) [scan_head_net $scan_in "scan_in\[$chain\]"]
            set start($chain) [scan_centre [$scan_in getBBox]]
            set clock($chain) $port
            set lane_flops($chain) 0
            set first($chain) ""
        }
    }

    set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
    puts $report "stitched by $order, $lane_length flops in each lane, [llength $domain(clk)] clk and\
        [llength $domain(pclk)] pclk flops of the top outside the lane chains"
    puts $report [format "%-6s %-6s %7s %6s %6s %8s  %-40s %s" chain clock flops lane top wire_um first last]
    foreach chain [lsort -integer [array names members]] {
        set flops $members($chain)
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_out eq "NULL"} {
            utl::error FLW 74 "scan: no scan_out port for chain $chain"
        }

        # end on a flop that may end a chain; a lane chain may end on its lane
        if {[llength $flops] > 0 || $lane_flops($chain) == 0} {
            set end [expr {[llength $flops] - 1}]
            while {$end >= 0 && ![scan_can_end [lindex $flops $end]]} {
                incr end -1
            }
            if {$end < 0} {
                utl::error FLW 73 "scan: chain $chain has no flop that may end it"
            }
            set flops [concat [lreplace $flops $end $end] [list [lindex $flops $end]]]
        }

        set previous $head($chain)
        set sink [scan_tail_sink $scan_out]
        foreach flop $flops {
            set data [$flop findITerm SCD]
            set enable [$flop findITerm SCE]
            $data disconnect
            $data connect $previous
            $enable disconnect
            $enable connect $enable_net
            set previous [scan_net_of [$flop findITerm Q] "[$flop getName]_scan_q"]
        }
        scan_drive_sink $sink $previous

        set length [expr {$lane_flops($chain) + [llength $flops]}]
        set names [lmap flop $flops {$flop getName}]
        if {$first($chain) eq ""} {
            set first($chain) [lindex $names 0]
        }
        set last [expr {[llength $names] ? [lindex $names end] : $first($chain)}]
        set wire [expr {$order eq "location" ? [scan_wire $start($chain) $flops [scan_centre [$scan_out getBBox]]] : "-"}]
        puts $report [format "%-6d %-6s %7d %6d %6d %8s  %-40s %s" $chain $clock($chain) $length \
            $lane_flops($chain) [llength $flops] $wire $first($chain) $last]
        utl::info FLW 75 "scan chain $chain on $clock($chain): $length flops, [llength $flops] of them the top's"
    }
    close $report
}
