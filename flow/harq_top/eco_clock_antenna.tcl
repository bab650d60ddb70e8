# Timing and antenna ECO of eco_port_hold.tcl with repeaters at drivers that miss slew, and
# diodes on clock nets too

# Repeaters at drivers
# eco.tcl plans repeaters for loads over 400 um (500 um) from their driver, and the
# repair judges every other net by its placement estimate, which reads some routed nets
# lighter than sign-off's extraction does. Such a net keeps its slew miss through every
# round: on the seventeenth pass, upd_shift[6] from a scan flop (sg13g2_sdfrbpq_2) at
# 0.87 ns to three loads 90 to 350 um away, from eco17 to eco17c, and each round's repair
# left five such pins. Before the repair, each net with a pin over the limit on the
# extraction (after the planned repeaters) that eco.tcl has not planned gets one
# sg13g2_buf_8 at its driver, driving all its loads; the repair may size it after.
proc eco_driver_repeaters {} {
    set block [ord::get_db_block]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set nets [dict create]
    set pins 0
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} { continue }
        incr pins
        set term [$block findBTerm $pin_name]
        if {$term eq "NULL"} {
            set sta_pin [sta::find_pin $pin_name]
            if {$sta_pin ne "NULL" && $sta_pin ne ""} { set term [sta::sta_to_db_pin $sta_pin] }
        }
        if {$term eq "NULL"} {
            error "eco: slew pin $pin_name is not in the database"
        }
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} { continue }
        if {[dict exists $::done_nets [$net getName]]} { continue }
        dict set nets [$net getName] $net
    }
    if {[sta::max_slew_violation_count] > 0 && $pins == 0} {
        error "eco: [sta::max_slew_violation_count] slew misses, but none read from report_check_types"
    }
    set added 0
    dict for {name net} $nets {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set driver $bterm } else { lappend loads $bterm }
        }
        # a net from an input port keeps the port's own transition
        if {$driver eq "" || [catch {$driver getInst}] || ![llength $loads]} { continue }
        lassign [eco_terminal_xy $driver] x y
        set load_pins [lmap load $loads {eco_sta_terminal $load}]
        set sta_net [get_full_name [get_nets -of_objects [eco_sta_terminal $driver]]]
        insert_buffer -buffer_cell sg13g2_buf_8 -net $sta_net -load_pins $load_pins \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_driver_repeater
        incr added
        puts "eco: driver repeater on $name for [llength $loads] loads"
    }
    puts "eco: $added driver repeaters for $pins slew pins on the extraction"
}

rename repair_design eco_stock_repair_design
proc repair_design {args} {
    eco_driver_repeaters
    uplevel 1 [list eco_stock_repair_design {*}$args]
}

# Diodes on clock nets
# eco.tcl's diodes (flow/common/eco_diodes.tcl) leave clock nets as built, so a clock gate
# that the route stage left over the antenna ratio stays so through every round. Here each
# gate on a clock net that the source database's antenna report marks gets a diode of its
# own, in the nearest free sites of its own column above or below it. The clock nets run
# on Metal4 (vertical) and Metal5 (horizontal), so the router joins a diode in the gate's
# column by a vertical run on Metal4, on the gate's Metal4 node, where the diode counts: a
# diode that the legalizer put 23.5 um to the east was joined on Metal5, across a layer
# change, and the gate read the same ratio. The net loses its wire with the nets of the
# other new cells and is routed again on its rule; the diode rounds that follow the first
# detailed route do not hold it, since the held-net check compares its wire with the one
# before that route.

# Free diode site nearest to GATE_PIN (a dbITerm) in its column: the diode's origin on a
# row of the block, its pin within half a site of the gate pin's centre, no instance or
# placement blockage over it, at most MAX_ROWS rows above or below. Returns
# {x y orient} or {} when none is free.
proc eco_column_site {block gate_pin max_rows} {
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set width [$diode_master getWidth]
    set height [$diode_master getHeight]
    set pin_x 0
    set found 0
    foreach mpin [[$gate_pin getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set found 1
            break
        }
        if {$found} { break }
    }
    if {!$found} {
        error "eco: no pin shape on [[$gate_pin getInst] getName]/[[$gate_pin getMTerm] getName]"
    }
    # the pin shape's centre in the die (a mirror in y turns it about the cell's middle)
    set gate_x [lindex [[$gate_pin getInst] getLocation] 0]
    set gate_y [lindex [[$gate_pin getInst] getLocation] 1]
    if {[string match *MY* [[$gate_pin getInst] getOrient]] || [[$gate_pin getInst] getOrient] eq "R180"} {
        set pin_x_die [expr {$gate_x + [[[$gate_pin getInst] getMaster] getWidth] - $pin_x}]
    } else {
        set pin_x_die [expr {$gate_x + $pin_x}]
    }
    # the diode's own pin centre from its origin
    set diode_pin_x 0
    foreach mpin [[$diode_master findMTerm A] getMPins] {
        set xs {}
        foreach box [$mpin getGeometry] { lappend xs [$box xMin] [$box xMax] }
        set diode_pin_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    }
    set candidates {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] row_x row_y
        set distance [expr {abs($row_y - $gate_y) / $height}]
        if {$distance == 0 || $distance > $max_rows} { continue }
        set site_width [[$row getSite] getWidth]
        set x [expr {$row_x + int(round(double($pin_x_die - $diode_pin_x - $row_x) / $site_width)) * $site_width}]
        set row_box [$row getBBox]
        if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} { continue }
        lappend candidates [list $distance $x $row_y [$row getOrient]]
    }
    set candidates [lsort -integer -index 0 $candidates]
    foreach candidate $candidates {
        lassign $candidate distance x y orient
        set x2 [expr {$x + $width}]
        set y2 [expr {$y + $height}]
        set free 1
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[$box xMin] < $x2 && [$box xMax] > $x && [$box yMin] < $y2 && [$box yMax] > $y} {
                set free 0
                break
            }
        }
        if {!$free} { continue }
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$box xMin] < $x2 && [$box xMax] > $x && [$box yMin] < $y2 && [$box yMax] > $y} {
                set free 0
                break
            }
        }
        if {$free} {
            return [list $x $y $orient]
        }
    }
    return {}
}

set ::eco_clock_diode_nets [dict create]
set ::eco_clock_diode_insts {}

proc eco_hook_after_diodes {} {
    set block [ord::get_db_block]
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set report [open $::env(ECO_ANTENNA_REPORT)]
    set pin_name ""
    set gates {}
    while {[gets $report line] >= 0} {
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} { continue }
        if {[string match *VIOLATED* $line] && $pin_name ne "" && $pin_name ni $gates} {
            lappend gates $pin_name
        }
    }
    close $report
    foreach pin_name $gates {
        set iterm [$block findITerm [string map {\\ {}} $pin_name]]
        if {$iterm eq "NULL"} {
            error "eco: antenna pin $pin_name is not in the database"
        }
        set net [$iterm getNet]
        if {![$net isDoNotTouch]} { continue }
        set site [eco_column_site $block $iterm 40]
        if {![llength $site]} {
            error "eco: no free site in the column of $pin_name within 40 rows for its diode"
        }
        lassign $site x y orient
        while {[$block findInst eco_antenna_diode_[incr ::eco_diodes]] ne "NULL"} {}
        set diode [odb::dbInst_create $block $diode_master eco_antenna_diode_$::eco_diodes]
        $diode setOrient $orient
        $diode setLocation $x $y
        # locked through the legalization of the new cells, placed again after the route
        $diode setPlacementStatus LOCKED
        lappend ::eco_clock_diode_insts $diode
        # dont_touch on the net refuses the connection
        $net setDoNotTouch 0
        [$diode findITerm A] connect $net
        $net setDoNotTouch 1
        dict set ::eco_clock_diode_nets [$net getName] $net
        puts [format "eco: clock diode [$diode getName] on [$net getName] for %s at (%.2f, %.2f) um, gate at (%.2f, %.2f) um" \
            $pin_name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
            {*}[lmap v [[$iterm getInst] getLocation] {ord::dbu_to_microns $v}]]
    }
    puts "eco: [dict size $::eco_clock_diode_nets] clock nets given diodes in their gates' columns"
}

proc eco_hook_after_route {} {
    foreach diode $::eco_clock_diode_insts {
        $diode setPlacementStatus PLACED
    }
    dict for {name net} $::eco_clock_diode_nets {
        if {[$net getWire] eq "NULL"} {
            error "eco: clock net $name has no wire after the detailed route"
        }
        dict unset ::eco_rule_nets $name
    }
}

source [file join [file dirname [info script]] eco_port_hold.tcl]
