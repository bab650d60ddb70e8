# Port-register skew and tie ECO on the routed top
# Sign-off holds every register next to a port within 0.5 ns of the mean clock arrival
# over the registers, at the slow corner. Each early port register gets a clock buffer of
# its own in front of its clock pin, which delays it by one stage. Tie cells that feed
# loads far apart are split. Only the nets of new, moved and rewired cells are routed
# again.
# Timed with the functional mode's constraints and sign-off's SPEF of the routed top
# (ECO_SPEF_DIR); the result is the fill stage of the variant, from which the stock
# report and GDS steps run.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. common eco_hold.tcl]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(HARQ_ROOT)/constraints/harq_top_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(HARQ_RC_TCL)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef

# limit of sign-off's port-register skew, and the margin that the ECO keeps inside it
set skew_limit 0.5
set skew_margin 0.05
set block [ord::get_db_block]
eco_note_rule_nets $block

proc clock_arrival {pin} {
    # in the SDC's unit, ns
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        error "eco_port_skew: no clock arrival at [get_full_name $pin]"
    }
    return $arrival
}

# registers of clk, and the mean of their clock arrivals at the slow corner
set registers [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} { continue }
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_*df* $master] && ![string match sg13g2_*dfr* $master]} { continue }
    set clocks [get_property $pin clocks]
    if {[lsearch -exact [lmap clock $clocks {get_name $clock}] clk] < 0} { continue }
    dict set registers [$inst getName] [clock_arrival $pin]
}
if {[dict size $registers] == 0} {
    error "eco_port_skew: no register of clk found"
}
set sum 0.0
dict for {name arrival} $registers { set sum [expr {$sum + $arrival}] }
set mean [expr {$sum / [dict size $registers]}]

# port registers: the first register after an input port and the last before an output
# port, through any logic (clock ports left out)
set data_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni {clk pclk}} { lappend data_inputs $port }
}
set port_registers [dict create]
proc note_register {pin} {
    upvar registers registers port_registers port_registers
    if {$pin eq "NULL" || $pin eq ""} { return }
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || $db_pin eq ""} { return }
    set inst [$db_pin getInst]
    if {$inst ne "NULL" && [dict exists $registers [$inst getName]]} {
        dict set port_registers [$inst getName] 1
    }
}
foreach path_end [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
    note_register [$path_end pin]
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
    note_register [lindex [[$path_end path] pins] 0]
}
puts [format "eco_port_skew: %d registers of clk, mean arrival %.3f ns (slow), %d port registers" \
    [dict size $registers] $mean [dict size $port_registers]]

# early and late port registers
set early {}
set late 0
dict for {name unused} $port_registers {
    set arrival [dict get $registers $name]
    if {$arrival < $mean - ($skew_limit - $skew_margin)} {
        lappend early $name
        puts [format "eco_port_skew: early %s at %.3f ns" $name $arrival]
    } elseif {$arrival > $mean + ($skew_limit - $skew_margin)} {
        incr late
        puts [format "eco_port_skew: late %s at %.3f ns" $name $arrival]
    }
}
if {$late} {
    error "eco_port_skew: $late port registers late; this ECO only delays early ones"
}
if {[info exists ::env(ECO_DRY_RUN)]} {
    puts "eco_port_skew: dry run, no change"
    exit
}

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set net_pins_before [eco_net_pins_snapshot $block]
# one buffer in front of each early register's clock pin, beside the register
set touched [dict create]
set index 0
foreach name $early {
    set inst [$block findInst $name]
    set old_net [[$inst findITerm CLK] getNet]
    dict set touched [$old_net getName] $old_net
    lassign [$inst getLocation] x y
    set buffer_name port_skew_buffer_[incr index]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $name/CLK] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
}
# insert_buffer may add a suffix to the names, so the new buffers are found by pattern.
set buffers 0
foreach inst [$block getInsts] {
    if {[string match *port_skew_buffer_* [$inst getName]]} {
        set net [[$inst findITerm X] getNet]
        $net setSigType CLOCK
        dict set touched [$net getName] $net
        incr buffers
    }
}
if {$buffers != [llength $early]} {
    error "eco_port_skew: [llength $early] early registers but $buffers buffers"
}

# Tie cells whose loads lie far apart
# The placement step shares a tie cell among up to eight constant pins in placement order
# (ties.tcl), keyed by the load instance's origin, so one tie-low beside lane 0 fed
# rd_req_tag[5] and [6] of all four lanes over 6,200 um of wire (3.4 ns of slew at
# sign-off on the views of lane run 11). Each such net is split here: one tie cell for
# the loads within each 100 um of x, placed beside them.
set tie_span [ord::microns_to_dbu 100.0]
set new_ties 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_tie* [$master getName]]} { continue }
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} { continue }
    set net [$output getNet]
    if {[llength [$net getBTerms]] > 0} { continue }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y $iterm]
    }
    if {[llength $loads] < 2} { continue }
    set xs [lmap load $loads {lindex $load 0}]
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= $tie_span} { continue }
    set groups [dict create]
    foreach load [lsort -integer -index 0 $loads] {
        dict lappend groups [expr {[lindex $load 0] / $tie_span}] $load
    }
    set first 1
    dict for {key group} $groups {
        if {$first} {
            # the old tie keeps the first group and moves beside it
            set first 0
            set keep $group
            continue
        }
        set name eco_tie_[incr new_ties]
        set tie [odb::dbInst_create $block $master $name]
        set tie_net [odb::dbNet_create $block ${name}_net]
        [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
        foreach load $group {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $tie_net
        }
        set x [expr {round([::tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
        set y [expr {round([::tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
        $tie setLocation $x [expr {$y - [ord::microns_to_dbu 8.0]}]
        $tie setPlacementStatus PLACED
        dict set touched [$tie_net getName] $tie_net
    }
    set x [expr {round([::tcl::mathop::+ {*}[lmap load $keep {lindex $load 0}]] / double([llength $keep]))}]
    set y [expr {round([::tcl::mathop::+ {*}[lmap load $keep {lindex $load 1}]] / double([llength $keep]))}]
    $inst setLocation $x [expr {$y - [ord::microns_to_dbu 8.0]}]
    dict set touched [$net getName] $net
    puts "eco_port_skew: tie [$inst getName] fed loads over [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] um, now [dict size $groups] ties"
}
puts "eco_port_skew: $new_ties tie cells added"

# No repair of slew, capacitance or timing here. Tried on the fourth top pass (repair_design
# and repair_timing on sign-off's extraction with the clock nets kept: 301 cells more, 547
# nets routed again), the repair met setup on the old wires (+0.073 ns), but sign-off then
# read -2.646 ns and 499 slew pins: its new buffers drove the routes of the global route
# below, 250 to 290 fF on sg13g2_buf_1 (1.2 to 1.7 ns a stage), and 66 nets broke an
# antenna rule (runs/top_route.rst). That global route does not close the lane row as the
# route stage does (global_route.tcl), so the cause to try next is there.

# Unchanged cells are locked, so that only new, resized and moved cells (the old ties)
# move; if they cannot all be placed so, the neighbours may move too.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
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
    puts "eco_port_skew: legalization with the old cells locked failed ($message), so they may move"
    detailed_placement
}
check_placement -verbose
# nets of new, resized and moved cells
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

# Arrivals before routing: the SPEF on the old nets, no wire on the new ones. Holding the
# nets on the clock rules for the detailed route takes their pins off, which drops their
# extracted parasitics from the timer.
foreach name $early {
    puts [format "eco_port_skew: %s now at %.3f ns (mean before %.3f ns)" $name \
        [clock_arrival [get_pins $name/CLK]] $mean]
}

dict for {name net} [eco_changed_nets $block $net_pins_before] {
    dict set touched $name $net
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco_port_skew: $buffers buffers, [expr {[llength [$block getInsts]] - [dict size $before]}] cells more, [dict size $touched] nets to route again"
# A global route on the routed top guides only the nets without wires, which are the
# touched ones. The clock trunk and tree nets on their rules are held out of the
# detailed route (flow/common/eco_hold.tcl): read back by the router, 16 of them came
# out open, untouched as they were.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
global_route -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
global_connect
eco_hold_rule_nets $block
detailed_route -output_drc $::env(REPORTS_DIR)/eco_port_skew_drc.rpt -droute_end_iter $::eco_route_end_iteration -verbose 1
eco_release_held_nets $block
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
