# Timing and antenna ECO on the routed top
# Slew, capacitance, setup and hold are repaired against the SPEF that sign-off extracted
# from the source database (ECO_SPEF_DIR), and every gate that the router's antenna check
# reports on the source database (or ECO_ANTENNA_REPORT) gets a diode beside it. Only the
# nets of new, resized and moved cells are routed again, with the lane row closed as in
# the route stage; one more round of diodes follows for the nets that the new routes put
# over the antenna ratio. The result is the fill stage of the ECO's variant, from which
# the stock report and GDS steps run (flow/harq_top.mk, make top-eco).

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. common eco_hold.tcl]
source [file join [file dirname [info script]] .. common eco_diodes.tcl]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
set ::clock_tree_built 1
# The antenna report that the diodes below answer: the route stage's last one when it
# describes the source database (the route stage's own result), else the check run here
# on the source database as routed.
if {![info exists ::env(ECO_ANTENNA_REPORT)] || $::env(ECO_ANTENNA_REPORT) eq ""} {
    set ::env(ECO_ANTENNA_REPORT) $::env(REPORTS_DIR)/eco_antennas_source.log
    set source_antenna_nets [check_antennas -report_file $::env(ECO_ANTENNA_REPORT)]
    puts "eco: $source_antenna_nets nets over the antenna ratio on the source database"
}
# The functional mode's constraints, as sign-off times them. The flow SDC leaves scan_en
# and test_mode free, so it times the shift paths at the functional period: with it the
# ECO read -3.74 ns where sign-off read -0.785 ns, and its repair added 2,240 cells for
# paths that no sign-off mode has. Hold passes at sign-off in both modes.
read_sdc $::env(HARQ_ROOT)/constraints/harq_top_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(HARQ_RC_TCL)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
set_dont_use $::env(DONT_USE_CELLS)

proc eco_report {stage} {
    foreach corner {slow fast} {
        puts [format "eco: %s, %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $stage $corner \
            [expr {[sta::worst_slack_scene $corner max] * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e9}] \
            [expr {[sta::worst_slack_scene $corner min] * 1e9}]]
    }
    puts "eco: $stage, [sta::max_slew_violation_count] slew misses"
}
eco_report "before"

# the route stage's settings
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

remove_fillers

# cells as routed
set block [ord::get_db_block]
eco_note_rule_nets $block
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set net_pins_before [eco_net_pins_snapshot $block]

# The clock nets and the buffers that drive them are left as built, so that no clock net
# with a non-default rule is routed again. A resized root buffer had its nets routed
# again, and the detailed router left the first level in two pieces. Clock gates cannot be
# kept so, since repair then cannot buffer in front of their enables (RSZ-3006), so any
# gate that repair resizes gets its own master back afterwards; the pins stay in place.
set clock_nets 0
set gate_masters [dict create]
foreach net [get_nets *] {
    if {[[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} { continue }
    set_dont_touch $net
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set inst [[sta::sta_to_db_pin $driver] getInst]
        if {$inst eq "NULL"} { continue }
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} {
            dict set gate_masters [$inst getName] $master
        } else {
            set_dont_touch [get_cells -of_objects $driver]
        }
    }
    incr clock_nets
}
puts "eco: $clock_nets clock nets and their buffers kept as built"

# The global router is started on the routed top's guides before any cell changes: on
# slew_eco3 with the views of lane eco20 the repair's first cell swap crashed OpenROAD in
# the router's change callback (SIGSEGV in GlobalRouter::addDirtyNet from
# dbInst::swapMaster) when it had not been. Its incremental mode is closed again before
# the route below.
global_route -start_incremental

# Timing
# The repair estimates each net that it makes or changes from placement; the others keep
# sign-off's extraction. With the extraction alone a new net had no wire at all (0 fF
# where the placement estimate gives 20 fF, on a buffer that splits a 12-pin net), so the
# repair sized new buffers for their pins only. (Estimating every net from placement
# before reading the extraction stopped this repair with EST-0104.)
est::set_parasitics_src placement

# Repeaters by plan on the far loads that miss the slew limit on the extraction. The
# repair below judges a net by its estimate, which reads these long routes lighter
# than sign-off does, so it leaves them (on the sixth pass, scan_out[0] at 1.36 ns,
# 4,075 um from its chain's last buffer). A load more than 500 um from its driver gets
# sg13g2_buf_4 repeaters on the line between them, at most the strip's pitch of
# 1,000 um apart (doc/top_physical.rst); a driver that misses gets one for its loads
# beyond 400 um. Repeaters over a lane move into the strip below it further down.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_pins [dict create]
foreach line [split $slew_report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        dict set slew_pins $pin_name 1
    }
}
if {[sta::max_slew_violation_count] > 0 && [dict size $slew_pins] == 0} {
    error "eco: [sta::max_slew_violation_count] slew misses, but none read from report_check_types"
}
# eco_terminal_xy TERM: place of a dbITerm or dbBTerm in DBU
proc eco_terminal_xy {term} {
    if {[catch {$term getInst}]} {
        lassign [$term getFirstPinLocation] found x y
        return [list $x $y]
    }
    lassign [$term getAvgXY] found x y
    if {!$found} { lassign [[$term getInst] getLocation] x y }
    return [list $x $y]
}
proc eco_sta_terminal {term} {
    if {[catch {$term getInst}]} {
        return [get_ports [$term getName]]
    }
    return [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
}
set pitch [ord::microns_to_dbu 1000.0]
set repeaters 0
set done_nets [dict create]
dict for {pin_name value} $slew_pins {
    set term [$block findBTerm $pin_name]
    if {$term eq "NULL"} {
        set sta_pin [sta::find_pin $pin_name]
        if {$sta_pin ne "NULL" && $sta_pin ne ""} { set term [sta::sta_to_db_pin $sta_pin] }
    }
    if {$term eq "NULL"} {
        error "eco: slew pin $pin_name is not in the database"
    }
    set net [$term getNet]
    if {$net eq "NULL" || [dict exists $done_nets [$net getName]] || [$net getSigType] ne "SIGNAL"} { continue }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set driver $bterm } else { lappend loads $bterm }
    }
    if {$driver eq ""} { continue }
    lassign [eco_terminal_xy $driver] dx dy
    if {$term eq $driver} {
        set far [lmap load $loads {
            lassign [eco_terminal_xy $load] lx ly
            expr {abs($lx - $dx) + abs($ly - $dy) > [ord::microns_to_dbu 400.0] ? $load : [continue]}
        }]
    } else {
        lassign [eco_terminal_xy $term] px py
        if {abs($px - $dx) + abs($py - $dy) <= [ord::microns_to_dbu 500.0]} { continue }
        set far [lmap load $loads {
            lassign [eco_terminal_xy $load] lx ly
            expr {abs($lx - $px) + abs($ly - $py) <= [ord::microns_to_dbu 150.0] ? $load : [continue]}
        }]
    }
    if {![llength $far]} { continue }
    dict set done_nets [$net getName] 1
    set cx 0
    set cy 0
    foreach load $far {
        lassign [eco_terminal_xy $load] lx ly
        set cx [expr {$cx + $lx}]
        set cy [expr {$cy + $ly}]
    }
    set cx [expr {$cx / [llength $far]}]
    set cy [expr {$cy / [llength $far]}]
    set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
    set stages [expr {max(2, int(ceil(double($distance) / $pitch)))}]
    set load_pins [lmap load $far {eco_sta_terminal $load}]
    set net_name [$net getName]
    for {set stage 1} {$stage < $stages} {incr stage} {
        # the driver's side of the net takes a new name when a port is the load
        if {$stage > 1} { set net_name [get_full_name [get_nets -of_objects $load_pins]] }
        set x [expr {$cx + ($dx - $cx) * $stage / $stages}]
        set y [expr {$cy + ($dy - $cy) * $stage / $stages}]
        set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net $net_name -load_pins $load_pins \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_repeater]
        incr repeaters
        set load_pins [get_pins [get_full_name $buffer]/A]
    }
    puts "eco: [$net getName]: [expr {$stages - 1}] repeaters for [llength $far] loads [format %.0f [ord::dbu_to_microns $distance]] um from the driver"
}
puts "eco: $repeaters repeaters on [dict size $done_nets] nets"

# Slew is repaired with a 20% margin, since the nets that the sixth pass's ECO routed
# again came out up to 10% slower than its estimate.
repair_design -slew_margin 20 -cap_margin 10
# Buffers stay in: on the seventh pass the setup repair took out a strip repeater
# (wire18012) whose replacement, placed by the repair, drove 533 um from a scan flop at
# 1.06 ns on sign-off's extraction.
# ECO_REPAIR_SCOPE size repairs setup by cell sizes and pin swaps alone: on slew_eco3 with
# the views of lane eco20 the rebuffering of the setup repair crashed OpenROAD (SIGSEGV in
# GlobalRouter::getPinGridPositions from Resizer::makeBufferedNetGroute) on a miss of 5 ps.
set scope [expr {[info exists ::env(ECO_REPAIR_SCOPE)] ? $::env(ECO_REPAIR_SCOPE) : "all"}]
if {$scope eq "all"} {
    repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal
} elseif {$scope eq "size"} {
    repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal -skip_buffering \
        -skip_gate_cloning
} else {
    error "eco: ECO_REPAIR_SCOPE is '$scope', not all or size"
}
puts "eco: setup repair scope $scope"
repair_timing -hold -hold_margin 0.05
eco_report "after repair, extracted nets unchanged"
set restored 0
dict for {name master} $gate_masters {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr restored
    }
}
puts "eco: $restored clock gates given their own master back"

# Antenna diodes
# One diode beside each reported gate. The kit's rule allows a cumulative ratio of 3,200
# and more once a net has 0.16 um2 of diffusion, against 200 without, which covers the
# worst reported ratio (about 6,900). The gates are those that the router's antenna check
# reports on the source database as routed (ECO_ANTENNA_REPORT, written before any change
# above), the check that sign-off runs.
eco_place_diodes $block $::env(ECO_ANTENNA_REPORT)
# A script that runs this one may add a step here and after the first detailed route
# below (eco_clock_antenna.tcl: diodes on clock nets).
proc eco_hook {name} {
    if {[info procs eco_hook_$name] ne ""} {
        eco_hook_$name
    }
}
eco_hook after_diodes

# New cells that the repair left over a lane are moved down into the strip below it,
# where the legalizer can find rows.
set lane_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend lane_boxes [$inst getBBox] }
}
set moved 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} { continue }
    lassign [$inst getLocation] x y
    foreach box $lane_boxes {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            $inst setLocation $x [expr {[$box yMin] - [ord::microns_to_dbu 10.0]}]
            incr moved
            break
        }
    }
}
puts "eco: $moved new cells moved off the lanes"

# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set status [catch {detailed_placement} message]
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {$status} {
    puts "eco: legalization with the old cells locked failed ($message), so they may move"
    detailed_placement
}
check_placement -verbose

# Routing again
# Only the nets of new, resized and moved cells lose their wires. A global route on the
# routed top guides only the nets without wires: the incremental global route of the
# ~4,000 nets did not end in over 40 minutes, twice. Routing every net again instead
# converged, but undid the repair (runs/top_route.rst). The clock trunk and tree nets on
# their rules are held out of the detailed route (flow/common/eco_hold.tcl).
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
        dict set touched [$net getName] $net
    }
}
dict for {name net} [eco_changed_nets $block $net_pins_before] {
    dict set touched $name $net
}
# ECO_FREE_NETS: nets that an earlier run of this ECO left in pieces (the detailed
# router's DRT-0206 check names them; flow/harq_top.mk runs the ECO once more with them).
# Each such net and every net on the cells that it joins lose their wires, so that the
# router has room round those pins; the clock nets stay as built.
set freed 0
foreach name [split [string trim [expr {[info exists ::env(ECO_FREE_NETS)] ? $::env(ECO_FREE_NETS) : ""}]]] {
    if {$name eq ""} { continue }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: ECO_FREE_NETS names $name, which is not in the database"
    }
    foreach iterm [$net getITerms] {
        foreach other [[$iterm getInst] getITerms] {
            set neighbour [$other getNet]
            if {$neighbour eq "NULL" || [$neighbour getSigType] in {POWER GROUND CLOCK}} { continue }
            if {![dict exists $touched [$neighbour getName]]} { incr freed }
            dict set touched [$neighbour getName] $neighbour
        }
    }
}
if {$freed > 0} {
    puts "eco: $freed nets more routed again round the pins of ECO_FREE_NETS"
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells more, [dict size $touched] nets routed again"
# The lane row is closed as in the route stage (lane_row.tcl). Without it, the ECO of the
# fourth top pass routed its new buffers' nets round the lanes, 250 to 290 fF on
# sg13g2_buf_1 at sign-off (runs/top_route.rst).
global_route -end_incremental -congestion_iterations 100 -allow_congestion
source [file join [file dirname [info script]] lane_row.tcl]
puts "eco: lane row closed to routing above \{$row_box\} um"
global_route -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
global_connect
eco_hold_rule_nets $block
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter $::eco_route_end_iteration -verbose 1
eco_release_held_nets $block
eco_hook after_route
# One more round of diodes for the nets that the new routes put over the antenna ratio,
# when they are a few: diodes at the reported gates, placed with every other cell
# locked, and only their nets (and any cell that legalization moved) routed again. The
# router's own repair_antennas stopped the detailed route after it with DRT-0053
# (updateGCWorker cannot find frNet) on the fifth top pass.
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
puts "eco: $antenna_nets nets over the antenna ratio after routing"
# Up to three rounds: the routes of one round's diode nets can put another gate of the
# same net over the ratio (u_readout/net13197 on the seventh pass, 1 net after round one).
set diode_round 0
while {$antenna_nets > 0 && $antenna_nets <= 100 && [incr diode_round] <= 3} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [$inst getLocation]
    }
    set diode_nets [eco_place_diodes $block $::env(REPORTS_DIR)/eco_antennas.log]
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set status [catch {detailed_placement} message]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {$status} {
        puts "eco: diode legalization with the other cells locked failed ($message), so they may move"
        detailed_placement
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} { continue }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} { continue }
            dict set diode_nets [$net getName] $net
        }
    }
    dict for {name net} $diode_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [dict size $diode_nets] nets routed again for their diodes"
    global_route -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
    global_connect
    eco_hold_rule_nets $block
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter $::eco_route_end_iteration -verbose 1
    eco_release_held_nets $block
    set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
    puts "eco: $antenna_nets nets over the antenna ratio after diode round $diode_round"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -global_routing
eco_report "after, global-route estimates"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
