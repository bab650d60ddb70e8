# Repair after global routing

# As in the lane (flow/harq_lane/route_repair.tcl), the cells that a repair leaves
# unchanged are locked while the new and resized ones are legalized, so that the
# placement moves only round the repair. Clock nets and their drivers stay as built. The
# lane row is closed to the global router (global_route.tcl), so the repair's buffers land
# in the strip and the columns, where there are rows. Antennas are repaired last, at global route.
set block [ord::get_db_block]
estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)

# Two ways to keep the routes up to date round a repair (TOP_ROUTE_REPAIR_PARASITICS):
#   global     each repair runs on global-route parasitics inside an incremental route,
#              which routes only the nets that it changed (the fifteenth pass: +0.033 ns
#              and no slew miss at the end of the stage);
#   placement  each repair runs on placement parasitics and the whole design is routed
#              again after it. On the sixteenth pass, with the control region between
#              the input side and the strip, the incremental routes stopped on congestion
#              round the APB clock gates (GRT-0232, with or without -allow_congestion)
#              while whole routes of the same placement went through; but the repair then
#              converged poorly (-1.218 ns, 518 slew misses).
# A whole route takes about 90 s here. Any overflow that it leaves is counted from its
# congestion report, for the detailed router.
set ::route_repair_mode [expr {[info exists ::env(TOP_ROUTE_REPAIR_PARASITICS)] ? $::env(TOP_ROUTE_REPAIR_PARASITICS) : "global"}]
if {$::route_repair_mode ni {global placement}} {
  utl::error FLW 95 "route_repair.tcl: TOP_ROUTE_REPAIR_PARASITICS is $::route_repair_mode, not global or placement"
}
puts "top_route_repair: repairs on $::route_repair_mode parasitics"
set ::route_repair_rounds 0
proc ::route_repair_route {} {
  incr ::route_repair_rounds
  set report $::env(REPORTS_DIR)/congestion_repair_$::route_repair_rounds.rpt
  file delete $report
  global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $report
  ::route_repair_count $report "global route $::route_repair_rounds after repair"
}

proc ::route_repair_count {report what} {
  set overflow 0
  if {[file exists $report]} {
    set handle [open $report]
    while {[gets $handle line] >= 0} {
      if {[string match "violation type:*" $line]} { incr overflow }
    }
    close $handle
  }
  puts "top_route_repair: $what, $overflow congested gcells"
}

# start and end of one repair round in the chosen mode
proc ::route_repair_begin {} {
  if {$::route_repair_mode eq "global"} {
    global_route -start_incremental
  } else {
    estimate_parasitics -placement
  }
}

proc ::route_repair_end {} {
  if {$::route_repair_mode eq "global"} {
    incr ::route_repair_rounds
    set report $::env(REPORTS_DIR)/congestion_repair_$::route_repair_rounds.rpt
    file delete $report
    global_route -end_incremental -congestion_iterations 100 -congestion_report_file $report
    ::route_repair_count $report "incremental route $::route_repair_rounds after repair"
  } else {
    ::route_repair_route
  }
}

proc route_repair_report {stage} {
  foreach corner {slow fast} {
    puts [format "top_route_repair: %s, %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $stage $corner \
      [expr {[sta::worst_slack_scene $corner max] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e9}] \
      [expr {[sta::worst_slack_scene $corner min] * 1e9}]]
  }
  puts "top_route_repair: $stage, [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance misses"
}


proc ::route_repair_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  return $cells
}

# Cells within 15 um of a new or resized cell may move to make room for it; the rest
# are locked. With every other cell locked, a resized cell on the worst path went 386 um
# away and cost 1.5 ns.
proc ::route_repair_legalize {before} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 15.0]
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} { continue }
    lassign [$inst getLocation] x y
    dict lappend changed "[expr {$x / $reach}] [expr {$y / $reach}]" [list $x $y]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} { continue }
    lassign [$inst getLocation] x y
    set near 0
    set column [expr {$x / $reach}]
    set row [expr {$y / $reach}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$column + $dx}] [expr {$row + $dy}]"
        if {![dict exists $changed $key]} { continue }
        foreach point [dict get $changed $key] {
          lassign $point cx cy
          if {abs($cx - $x) <= $reach && abs($cy - $y) <= $reach} {
            set near 1
            break
          }
        }
        if {$near} { break }
      }
      if {$near} { break }
    }
    if {!$near} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "top_route_repair: [dict size $changed] places with new or resized cells, [llength $locked] cells locked"
  set status [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$status} {
    puts "top_route_repair: legalization with the other cells locked failed ($message), so they may move"
    detailed_placement
  }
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
puts "top_route_repair: [llength $clock_nets] clock nets kept as built"

# slew and capacitance
set before [route_repair_snapshot]
route_repair_begin
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
route_repair_legalize $before
route_repair_end
estimate_parasitics -global_routing
route_repair_report "after slew and capacitance repair"

# setup, then hold; the hold buffers can break slew limits, so slew is repaired again
set before [route_repair_snapshot]
route_repair_begin
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
route_repair_legalize $before
route_repair_end
estimate_parasitics -global_routing
route_repair_report "after timing repair"

# what legalization and the new routes took back
set before [route_repair_snapshot]
route_repair_begin
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
route_repair_legalize $before
route_repair_end
estimate_parasitics -global_routing
route_repair_report "after the second timing repair"

# final slew and capacitance pass on what the timing rounds left
set before [route_repair_snapshot]
route_repair_begin
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
route_repair_legalize $before
route_repair_end
estimate_parasitics -global_routing
route_repair_report "final"
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/grt_electrical.rpt

# The flags are kept in the database, and an antenna repair stops on a diode for a clock
# net that is still marked (ODB-0373, lane run 8), so they go before it.
foreach net $clock_nets {
  unset_dont_touch $net
}
foreach cell $clock_drivers {
  unset_dont_touch $cell
}

# antennas: jumpers and diodes at global route (the strip's long nets), then a check; the clock
# nets drop to their buffers from Metal4 and Metal5 over short runs, so the repair leaves them
repair_antennas -iterations 5
check_placement -verbose
# After whole routes the repair leaves no global route to estimate from (EST-0005 on the
# sixteenth pass), so in that mode the design is routed once more and checked on that
# route; the route then differs from the one that the antenna repair worked on. The
# incremental routes keep the repair's own route.
if {$::route_repair_mode eq "placement"} {
  route_repair_route
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log]
estimate_parasitics -global_routing
route_repair_report "after antenna repair"
puts "top_route_repair: $antenna_nets antenna nets left at global route"
