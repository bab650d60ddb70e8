# After the tree: constraints against the built tree, timing repair, balance report

# Port budgets count from the mean register arrival once the tree exists, so the SDC is
# read again. ORFS has unset SDC_FILE by now, so the path comes as TOP_SDC.
set ::clock_tree_built 1
source $::env(TOP_SDC)
source $::env(HARQ_RC_TCL)

# Clock fanout
# The tree builder gives the root buffer below a clock gate up to 16 loads, against the
# kit's limit of 8. Such a net is split into groups of at most 8 loads, nearest first in
# x, each behind a buffer of its own, so that every load gains the same one stage.
set block [ord::get_db_block]
set split_nets 0
foreach net [get_nets *] {
    if {[[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} { continue }
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        lappend loads [list [lindex [[sta::sta_to_db_pin $pin] getAvgXY] 1] $pin]
    }
    if {[llength $drivers] != 1 || [llength $loads] <= 8} { continue }
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + 7) / 8}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * [llength $loads] / $groups}] [expr {($group + 1) * [llength $loads] / $groups - 1}]]
        set name clock_split_[incr split_nets]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap member $members {lindex $member 1}] \
            -buffer_name $name -net_name ${name}_net
    }
}
# insert_buffer may add a suffix to the names, so the new buffers are found by pattern.
foreach inst [$block getInsts] {
    foreach pattern {clock_split_*} {
        if {[string match $pattern [$inst getName]]} {
            [[$inst findITerm X] getNet] setSigType CLOCK
        }
    }
}
puts "cts: $split_nets buffers for clock fanout"
detailed_placement
estimate_parasitics -placement

repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100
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
source [file join [file dirname [info script]] clock_balance.tcl]
