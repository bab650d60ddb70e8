# Timing and antenna ECO on the routed top
# The top routes without the stock repair after global routing and without antenna
# repair (see flow/harq_top.mk), so both are done here on the routed database. Timing is
# repaired against the SPEF that sign-off extracted from it (ECO_SPEF_DIR), and every
# gate that the route stage's antenna check reported (ECO_ANTENNA_REPORT) gets a diode
# beside it. Only the nets of new, resized and moved cells are routed again. The result
# is the fill stage of the eco variant, from which the stock report and GDS steps run.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. common eco_hold.tcl]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
set ::clock_tree_built 1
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

# Timing
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1 -repair_tns 100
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
# worst reported ratio (about 6,900).
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set report [open $::env(ECO_ANTENNA_REPORT)]
set net_name ""
set pin_name ""
set gates [dict create]
while {[gets $report line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net_name]} { continue }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} { continue }
    if {[string match *VIOLATED* $line] && $pin_name ne ""} {
        dict set gates $pin_name $net_name
    }
}
close $report
set diodes 0
set kept_clock 0
dict for {pin_name net_name} $gates {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ {}} $pin_name]]
    }
    if {$iterm eq "NULL"} {
        utl::warn FLW 95 "eco: antenna pin $pin_name is not in the database"
        continue
    }
    if {[[$iterm getNet] isDoNotTouch]} {
        incr kept_clock
        continue
    }
    set gate [$iterm getInst]
    set diode [odb::dbInst_create $block $diode_master eco_antenna_diode_[incr diodes]]
    set box [$gate getBBox]
    $diode setLocation [$box xMax] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
}
puts "eco: $diodes antenna diodes at [dict size $gates] reported gates, $kept_clock on clock nets left as built"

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
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells more, [dict size $touched] nets routed again"
global_route -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
global_connect
eco_hold_rule_nets $block
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter $::eco_route_end_iteration -verbose 1
eco_release_held_nets $block
# One round of the router's own antenna repair for what the diodes above left, when it
# is a few nets: on the route stage's 440 nets it did not end in 35 minutes.
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
puts "eco: $antenna_nets nets over the antenna ratio after routing"
if {$antenna_nets > 0 && $antenna_nets <= 100} {
    if {[repair_antennas]} {
        eco_hold_rule_nets $block
        detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter $::eco_route_end_iteration -verbose 1
        eco_release_held_nets $block
    }
    set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
    puts "eco: $antenna_nets nets over the antenna ratio after the router's repair"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -global_routing
eco_report "after, global-route estimates"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
