# After the tree: first-level rule, constraints against the built tree, timing repair

# The first level of the tree is the net from the clk pin to the root buffer
# and the root buffer's output. It takes twice the minimum width and spacing
# on Metal4 and Metal5, the same rule as the top level's trunk, and the global
# router keeps every non-leaf clock net on those two layers (global_route.tcl).
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set widths {}
set spacings {}
foreach name {Metal4 Metal5} {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {2.0 * [$layer getWidth] / $dbu}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_first_level -width $widths -spacing $spacings

set root_net [[$block findBTerm clk] getNet]
set first_level [list $root_net]
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match sg13g2_buf* [[$inst getMaster] getName]]} { continue }
  set output [[$inst findITerm X] getNet]
  if {$output ne "NULL"} { lappend first_level $output }
}
if {[llength $first_level] < 2} {
  error "cts: no root buffer on [$root_net getName]"
}
foreach net $first_level {
  assign_ndr -ndr clock_first_level -net [$net getName]
  puts "cts: [$net getName] on clock_first_level, Metal4 and Metal5, width $widths, spacing $spacings"
}

# Port delays now count from the mean arrival at the registers, so the SDC is
# read again with the tree marked as built. ORFS has unset SDC_FILE by now.
set ::clock_tree_built 1
source $::env(LANE_SDC)
source $::env(HARQ_RC_TCL)

# Clock nets that the kit's limits would break
# The builder can leave a leaf net with its sinks on both sides of a bank (one gated
# entry's net spanned 340 um, and its far flops saw 0.7 ns edges once routed), and a
# buffer with more than 8 loads. The far sinks of a leaf net that spans over 250 um get a
# buffer of their own at their centre, and a net with more than 8 loads is split into
# groups of at most 8 behind buffers of their own.
set block [ord::get_db_block]
set span_fixes 0
set fanout_fixes 0
foreach net [get_nets *] {
    if {[[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} { continue }
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} { continue }
    lassign [[sta::sta_to_db_pin [lindex $drivers 0]] getAvgXY] found driver_x driver_y
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend loads [list $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $pin]
    }
    if {[llength $loads] > 8} {
        set loads [lsort -integer -index 1 $loads]
        set groups [expr {([llength $loads] + 7) / 8}]
        for {set group 0} {$group < $groups} {incr group} {
            set members [lrange $loads [expr {$group * [llength $loads] / $groups}] [expr {($group + 1) * [llength $loads] / $groups - 1}]]
            set name clock_fanout_[incr fanout_fixes]
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap member $members {lindex $member 3}] \
                -buffer_name $name -net_name ${name}_net
        }
        continue
    }
    if {[llength $loads] < 2} { continue }
    # A leaf net's loads are registers and the tree builder's dummy loads (clkload*, a
    # buffer or inverter with nothing on its output); a net that drives a real buffer is
    # not a leaf. Run 11 counted a dummy load as a buffer, so the leaf
    # clknet_4_13__leaf_u_in/head_clk (sinks 360 um apart) was not split, and three
    # sinks saw 339 ps of clock slew at sign-off.
    set leaf 1
    foreach load $loads {
        set inst [[sta::sta_to_db_pin [lindex $load 3]] getInst]
        if {![string match sg13g2_*buf* [[$inst getMaster] getName]]} { continue }
        set driven 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
                && [llength [[$iterm getNet] getITerms]] > 1} { set driven 1 }
        }
        if {$driven} { set leaf 0 }
    }
    if {!$leaf} { continue }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    if {$span <= [ord::microns_to_dbu 250.0]} { continue }
    set far [lrange [lsort -integer -index 2 $loads] [expr {[llength $loads] / 2}] end]
    set sum_x [::tcl::mathop::+ {*}[lmap load $far {lindex $load 0}]]
    set sum_y [::tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]]
    set x [ord::dbu_to_microns [expr {round($sum_x / double([llength $far]))}]]
    set y [ord::dbu_to_microns [expr {round($sum_y / double([llength $far]))}]]
    set name clock_span_[incr span_fixes]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap load $far {lindex $load 3}] -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net
}
# insert_buffer may add a suffix to the names, so the new buffers are found by pattern.
foreach inst [$block getInsts] {
    foreach pattern {clock_span_* clock_fanout_*} {
        if {[string match $pattern [$inst getName]]} {
            [[$inst findITerm X] getNet] setSigType CLOCK
        }
    }
}
puts "cts: $span_fixes clock nets split for span, $fanout_fixes buffers for fanout"
detailed_placement
estimate_parasitics -placement

# No useful skew at the entry clock gates: run 12 delayed the u_in and window entry gates
# by 0.35 and 0.10 ns, the lane's clock report then failed on skew (0.740 ns against 0.7)
# and setup at sign-off came out worse than without (runs/lane_route.rst, run 12).

repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100
detailed_placement
estimate_parasitics -placement

# Reset into the banks' enables
# rst_n reaches each macro's A_MEN through the reset buffers alone, and the macros'
# clock comes late. Sign-off read -0.057 ns (run 11) and -0.009 ns (run 12) of hold
# there at the fast corner where the flow's estimate read +0.08 ns, so each A_MEN
# gets a delay gate of its own (about 0.25 ns fast, against several ns of setup slack).
# The routed lane of run 14's form A met hold at sign-off with them.
set enable_delays 0
foreach pin [get_pins g_bank*/u_sram/u_macro/A_MEN] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set name bank_enable_delay_[incr enable_delays]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y + 4000}]]] \
        -buffer_name $name -net_name ${name}_net
}
if {$enable_delays != 4} {
    error "cts: $enable_delays bank enable pins found, 4 expected"
}
foreach inst [$block getInsts] {
    if {[string match bank_enable_delay_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
detailed_placement
estimate_parasitics -placement

# Legalizing the hold buffers in front of the bank pins moves their
# neighbours, which cost up to 0.9 ns of setup, so setup is repaired once more.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner {slow fast} {
  puts [format "cts: %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $corner \
    [expr {[sta::worst_slack_scene $corner max] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e9}] \
    [expr {[sta::worst_slack_scene $corner min] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e9}]]
}
