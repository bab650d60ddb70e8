# End-of-life derate, transition limits and uncertainty of every mode SDC, read back from OpenSTA.
#   tclsh scripts/check_sdc.tcl [LEVEL:SDC ...]    from the project root
# Without arguments it checks the five mode SDCs. Each SDC is loaded in its own
# sta session on the level's synthesized netlist. Exits non-zero on any miss.

set derate_want {cell_delay,late 1.09 cell_delay,early 0.95 net_delay,late 1.05 net_delay,early 0.95}
set data_transition 0.8
set clock_transition 0.4
set setup_uncertainty 0.3
set hold_uncertainty 0.05
set tolerance 1e-4

set pdk [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/ihp-sg13g2/libs.ref
set netlists {
  harq_lane build/harq_lane/results/ihp-sg13g2/harq_lane/base/1_2_yosys.v
  harq_top  build/harq_top/results/ihp-sg13g2/harq_top/base/1_2_yosys.v
}
set liberty_files {
  harq_lane {sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib}
  harq_top  {sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
             build/harq_lane/views/harq_lane_slow.lib}
}

proc liberty_paths {level} {
  global pdk liberty_files
  set paths {}
  foreach file [dict get $liberty_files $level] {
    lappend paths [expr {[string match build/* $file] ? $file : "$pdk/$file"}]
  }
  return $paths
}

proc near {value want} {
  global tolerance
  return [expr {abs($value - $want) <= $tolerance}]
}

if {[info commands read_liberty] eq ""} {
  # driver, under tclsh
  set work [expr {[info exists ::env(OWN_CHECKS_DIR)] ? $::env(OWN_CHECKS_DIR) : "build/own_checks"}]/check_sdc
  file mkdir $work
  if {[llength $argv]} {
    set checks $argv
  } else {
    set checks {}
    foreach mode {harq_lane_func harq_lane_shift harq_lane_flow harq_top_func harq_top_shift harq_top_flow} {
      lappend checks [string range $mode 0 [expr {[string last _ $mode] - 1}]]:constraints/$mode.sdc
    }
  }
  if {[auto_execok sta] eq "" || [auto_execok timeout] eq ""} {
    puts "check_sdc: FAIL, no sta or timeout on the path"
    exit 1
  }

  set failed 0
  foreach check $checks {
    lassign [split $check :] level sdc
    set name [file rootname [file tail $sdc]]
    if {![dict exists $netlists $level]} {
      puts "check_sdc: $name FAIL, unknown level $level (harq_lane or harq_top)"
      incr failed
      continue
    }
    set missing {}
    foreach file [list $sdc [dict get $netlists $level] {*}[liberty_paths $level]] {
      if {![file readable $file]} { lappend missing $file }
    }
    if {[llength $missing]} {
      puts "check_sdc: $name FAIL, missing [join $missing {, }] (the netlist and lane views come from the flow: make lane-synth, top-synth, lane-views)"
      incr failed
      continue
    }

    set log $work/$name.log
    set status [catch {exec env CHECK_SDC_LEVEL=$level CHECK_SDC_FILE=$sdc CHECK_SDC_WORK=$work \
      timeout 900 sta -no_init -no_splash -exit [info script] > $log 2>@1} message]
    set results {}
    set handle [open $log]
    foreach line [split [read $handle] \n] {
      if {[string match "check_sdc_result: *" $line]} { lappend results [string range $line 18 end] }
    }
    close $handle
    if {[llength $results] != 1} {
      puts "check_sdc: $name FAIL, sta gave [llength $results] result lines (exit: $message), see $log"
      incr failed
    } elseif {$status != 0 || ![string match "PASS*" [lindex $results 0]]} {
      puts "check_sdc: $name [lindex $results 0]"
      incr failed
    } else {
      puts "check_sdc: $name [lindex $results 0]"
    }
  }
  exit [expr {$failed ? 1 : 0}]
}

# checker, under sta
set level $::env(CHECK_SDC_LEVEL)
set sdc $::env(CHECK_SDC_FILE)
set name [file rootname [file tail $sdc]]
set misses {}

if {[catch {
  foreach file [liberty_paths $level] { read_liberty $file }
  read_verilog [dict get $netlists $level]
  link_design $level
  read_sdc $sdc
  set readback $::env(CHECK_SDC_WORK)/$name.readback.sdc
  write_sdc -no_timestamp -digits 4 $readback
} message]} {
  puts "check_sdc_result: FAIL, could not load: $message"
  exit 1
}

# Collect the constraints as OpenSTA holds them from its own write_sdc. A
# command there may span lines with a trailing backslash.
set handle [open $readback]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set commands {}
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend commands [regexp -all -inline {\S+} $line]
}

# derates, global only
set derates {}
foreach command $commands {
  if {[lindex $command 0] ne "set_timing_derate"} continue
  set types {}
  set paths {}
  set edges {}
  set sides {}
  set value ""
  set objects {}
  foreach word [lrange $command 1 end] {
    switch -- $word {
      -early { lappend sides early }
      -late { lappend sides late }
      -cell_delay { lappend types cell_delay }
      -net_delay { lappend types net_delay }
      -cell_check { lappend types cell_check }
      -clock { lappend paths clock }
      -data { lappend paths data }
      -rise { lappend edges rise }
      -fall { lappend edges fall }
      default {
        if {$value eq "" && [string is double -strict $word]} { set value $word } else { lappend objects $word }
      }
    }
  }
  if {$value eq "" || ![llength $sides]} {
    lappend misses "unparsed derate: [join $command]"
    continue
  }
  if {[llength $objects]} {
    lappend misses "derate on objects [join $objects]"
    continue
  }
  if {![llength $types]} { set types {cell_delay net_delay} }
  if {![llength $paths]} { set paths {clock data} }
  if {![llength $edges]} { set edges {rise fall} }
  foreach type $types {
    foreach path $paths {
      foreach edge $edges {
        foreach side $sides { dict set derates $type,$path,$edge,$side $value }
      }
    }
  }
}
set derate_text {}
dict for {key want} $derate_want {
  lassign [split $key ,] type side
  set seen {}
  foreach path {clock data} {
    foreach edge {rise fall} {
      set value [expr {[dict exists $derates $type,$path,$edge,$side] ? [dict get $derates $type,$path,$edge,$side] : 1.0}]
      if {![near $value $want]} { lappend misses "$type $side $path $edge derate $value, not $want" }
      lappend seen $value
    }
  }
  dict set derate_text $type,$side [join [lsort -unique -real $seen] /]
}

# clocks of the mode
set clocks {}
foreach command $commands {
  if {[lindex $command 0] eq "create_clock"} { lappend clocks [lindex $command [expr {[lsearch $command -name] + 1}]] }
}
if {![llength $clocks]} { lappend misses "no clock" }

# transition limits
set design_limit ""
set clock_limits {}
foreach command $commands {
  if {[lindex $command 0] ne "set_max_transition"} continue
  set value [lsearch -inline -regexp [lrange $command 1 end] {^[0-9.]+$}]
  if {$value eq ""} {
    lappend misses "unparsed transition limit: [join $command]"
  } elseif {[lsearch $command -clock_path] >= 0} {
    if {![regexp {get_clocks \{([^\}]*)\}} [join $command] -> names]} {
      lappend misses "unparsed transition limit: [join $command]"
      continue
    }
    foreach clock $names { dict set clock_limits $clock $value }
  } elseif {[lindex $command end] eq {[current_design]} && [lsearch $command -data_path] < 0} {
    set design_limit $value
  } elseif {$value > $data_transition + $tolerance} {
    lappend misses "transition limit $value above $data_transition: [join $command]"
  }
}
if {$design_limit eq "" || ![near $design_limit $data_transition]} {
  lappend misses "design transition limit [expr {$design_limit eq {} ? {missing} : $design_limit}], not $data_transition"
}
foreach clock $clocks {
  if {![dict exists $clock_limits $clock] || ![near [dict get $clock_limits $clock] $clock_transition]} {
    lappend misses "clock $clock transition limit [expr {[dict exists $clock_limits $clock] ? [dict get $clock_limits $clock] : {missing}}], not $clock_transition"
  }
}

# uncertainty
set setups {}
set holds {}
foreach clock $clocks {
  set setup ""
  set hold ""
  foreach command $commands {
    if {[lindex $command 0] ne "set_clock_uncertainty" || [llength $command] > 4 || [lindex $command end] ne $clock} continue
    set value [lindex $command end-1]
    if {[lsearch $command -setup] >= 0} {
      set setup $value
    } elseif {[lsearch $command -hold] >= 0} {
      set hold $value
    } else {
      set setup $value
      set hold $value
    }
  }
  lappend setups $setup
  lappend holds $hold
  if {$setup eq "" || ![near $setup $setup_uncertainty]} {
    lappend misses "clock $clock setup uncertainty [expr {$setup eq {} ? {missing} : $setup}], not $setup_uncertainty"
  }
  if {$hold eq "" || ![near $hold $hold_uncertainty]} {
    lappend misses "clock $clock hold uncertainty [expr {$hold eq {} ? {missing} : $hold}], not $hold_uncertainty"
  }
}

if {[llength $misses]} {
  puts "check_sdc_result: FAIL, [join $misses {; }]"
  exit 1
}
set clock_values [lsort -unique [dict values $clock_limits]]
puts [format "check_sdc_result: PASS, derate cell %s late %s early, net %s late %s early, max transition %s data %s clock, uncertainty %s setup %s hold (%s)" \
  [dict get $derate_text cell_delay,late] [dict get $derate_text cell_delay,early] \
  [dict get $derate_text net_delay,late] [dict get $derate_text net_delay,early] \
  $design_limit [join $clock_values /] [join [lsort -unique $setups] /] [join [lsort -unique $holds] /] [join $clocks {, }]]
exit 0
