# Repair after global routing

# The stock repair legalizes with every cell free, and after its timing repair the
# detailed placer moved nearly all 21,500 cells (56,000 um in total) for 25 hold
# buffers, so the incremental route that followed had to route most nets again and had
# not ended after 25 minutes. Here the cells that a repair leaves unchanged are locked
# while the new and resized ones are legalized, and only their nets are routed again.
# Clock nets and their drivers stay as built, so that no net on the clock rules is
# routed again.
set block [ord::get_db_block]
estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)

proc route_repair_report {stage} {
  foreach corner {slow fast} {
    puts [format "route_repair: %s, %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $stage $corner \
      [expr {[sta::worst_slack_scene $corner max] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e9}] \
      [expr {[sta::worst_slack_scene $corner min] * 1e9}]]
  }
  puts "route_repair: $stage, [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance misses"
}


source [file join [file dirname [info script]] legalize_near.tcl]

# The incremental route after a repair round. Run 20's second timing round changed 7
# places, the legalization moved 246 cells round them by up to 96 um, and the
# incremental route then stopped with congestion (GRT-0116), as did a route of the whole
# lane after it. A route of the whole lane after the last round, with congestion allowed,
# ended without overflow but took the setup from +0.213 to -0.412 ns and left 21 slew
# misses, since every net took a new path. So congestion is allowed here; the router
# then warns (GRT-0115) and writes no congestion report, so the route stage's make rule
# counts those warnings in the stage's log, and the detailed route must clear them.
proc route_repair_route {stage} {
  global_route -end_incremental -congestion_iterations 100 -allow_congestion
  puts "route_repair: $stage, incremental route with congestion allowed (GRT-0115 after it if any is left)"
}

route_repair_report "global route"

set clock_nets {}
set clock_drivers {}
foreach net [get_nets *] {
  if {[[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} { continue }
  set_dont_touch $net
  lappend clock_nets $net
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set inst [[sta::sta_to_db_pin $driver] getInst]
    if {$inst ne "NULL" && ![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      set cell [get_cells -of_objects $driver]
      set_dont_touch $cell
      lappend clock_drivers $cell
    }
  }
}
puts "route_repair: [llength $clock_nets] clock nets kept as built"

# Slew is overfixed by more than at placement (SLEW_MARGIN): run 11 had 113 slow-corner
# slew pins at sign-off, on window nets that detailed routing had lengthened past the
# 20% margin (runs/lane_route.rst).
set route_slew_margin 35

# slew and capacitance
set before [route_repair_snapshot]
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $::env(CAP_MARGIN)
route_repair_legalize $before
route_repair_route slew
estimate_parasitics -global_routing
route_repair_report "after slew and capacitance repair"

# setup, then hold; the hold buffers can break slew limits, so slew is repaired again
set before [route_repair_snapshot]
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_design -slew_margin $route_slew_margin -cap_margin $::env(CAP_MARGIN)
route_repair_legalize $before
route_repair_route timing
estimate_parasitics -global_routing
route_repair_report "after timing repair"

# what legalization and the new routes took back
set before [route_repair_snapshot]
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
route_repair_legalize $before
route_repair_route second_timing
estimate_parasitics -global_routing
route_repair_report "after the second timing repair"

# final slew and capacitance pass on what the timing rounds left
set before [route_repair_snapshot]
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $::env(CAP_MARGIN)
route_repair_legalize $before
route_repair_route final
estimate_parasitics -global_routing
route_repair_report "final"
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/grt_electrical.rpt

# The flags are kept in the database, and the antenna repair after detailed routing
# stopped on a diode for a clock net that was still marked (ODB-0373), so they go now.
foreach net $clock_nets {
  unset_dont_touch $net
}
foreach cell $clock_drivers {
  unset_dont_touch $cell
}

