# Figures at global route: electrical misses, slack by corner, antennas

set report [open $::env(REPORTS_DIR)/5_top_route.rpt w]
set lines {}
lappend lines [format "slew misses %d, capacitance misses %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
foreach corner {slow fast} {
    lappend lines [format "%s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $corner \
        [expr {[sta::worst_slack_scene $corner max] * 1e9}] \
        [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e9}] \
        [expr {[sta::worst_slack_scene $corner min] * 1e9}] \
        [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e9}]]
}
lappend lines "antenna nets [check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_final.log]"

foreach line $lines {
    puts $report $line
    utl::info FLW 49 $line
}
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_top_electrical.rpt
close $report
