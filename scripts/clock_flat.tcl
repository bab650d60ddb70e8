# Insertion delay and skew of clk over the flat design, one corner
# Run by scripts/flat_timing.sh --clock, from the project root, with the
# session settings of scripts/flat_timing.tcl.

set ::flat_setup_only 1
source scripts/flat_timing.tcl

set insertion_limit 5.1
set skew_limit 0.7

# Without a tree at the top the clock is still propagated, so the figures show
# the unbuffered net, and the check fails.
if {!$tree} { set_propagated_clock [all_clocks] }

# sinks: clk register clock pins without the clock gates, and the SRAM clock pins
set sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} { continue }
  lappend sinks $pin
}
set sram_pins [get_pins -of_objects $srams -filter "lib_pin_name == A_CLK"]
foreach pin $sram_pins {
  if {$pin ni $sinks} { lappend sinks $pin }
}
if {[llength $sram_pins] != 16 || [llength $sinks] < 1000} {
  puts "FAIL: [llength $sinks] clock sinks, [llength $sram_pins] SRAM clock pins"
  exit 1
}

# Late rising arrival at each sink, end-of-life derates included, as in the
# lane's own clock report.
sta::worst_slack_cmd max
set groups {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    puts "FAIL: no clock arrival at $name"
    exit 1
  }
  set arrival [expr {[$path arrival] * 1e9}]
  set group [expr {[regexp {^(u_lane\d)/} $name -> lane] ? $lane : "top"}]
  dict lappend groups $group [list $arrival $name]
  dict lappend groups all [list $arrival $name]
}

set lines {}
set misses {}
foreach group [list top {*}$lanes all] {
  if {![dict exists $groups $group]} {
    puts "FAIL: no clock sinks in $group"
    exit 1
  }
  set rows [lsort -real -index 0 [dict get $groups $group]]
  lassign [lindex $rows 0] earliest earliest_pin
  lassign [lindex $rows end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  lappend lines [format "%-8s %6d sinks, insertion %.3f to %.3f ns, skew %.3f ns, latest at %s" \
    $group [llength $rows] $earliest $latest $skew $latest_pin]
}
if {$latest > $insertion_limit} {
  lappend misses [format "insertion delay %.3f ns is over %.1f ns" $latest $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend misses [format "skew %.3f ns is over %.1f ns" $skew $skew_limit]
}
if {!$tree} {
  lappend misses "the top has no clock tree"
}
set verdict [expr {[llength $misses] ? "FAIL" : ($estimate ne "" ? "ESTIMATE" : "PASS")}]

if {[info exists ::env(FLAT_REPORT)] && $::env(FLAT_REPORT) ne ""} {
  set handle [open $::env(FLAT_REPORT) w]
  puts $handle "clock clk, $corner corner, late rising arrivals with derates"
  puts $handle "parasitics: [expr {$estimate eq "" ? "extracted" : "estimate: $estimate"}]"
  puts $handle "clocks at the top: [expr {$tree ? "built tree" : $clocks}]"
  puts $handle [join $lines \n]
  puts $handle "\nSRAM clock pins"
  foreach row [lsort -index 1 [dict get $groups all]] {
    if {[string match */A_CLK [lindex $row 1]]} { puts $handle [format "  %.3f ns  %s" {*}$row] }
  }
  close $handle
}
if {[info exists ::env(FLAT_CSV)] && $::env(FLAT_CSV) ne ""} {
  set handle [open $::env(FLAT_CSV) w]
  puts $handle [format "%s,%s,%d,%.3f,%.3f,%.3f,%s" $corner [expr {$estimate eq "" ? "extracted" : "estimate"}] \
    [llength $sinks] $earliest $latest $skew $verdict]
  close $handle
}
# every sink's arrival, latest first, for finding where skew comes from
if {[info exists ::env(FLAT_SINKS_CSV)] && $::env(FLAT_SINKS_CSV) ne ""} {
  set handle [open $::env(FLAT_SINKS_CSV) w]
  puts $handle "arrival_ns,sink"
  foreach row [lsort -real -decreasing -index 0 [dict get $groups all]] {
    puts $handle [format "%.3f,%s" {*}$row]
  }
  close $handle
}
foreach line $lines { puts "clock: $corner $line" }
foreach miss $misses { puts "FAIL: $corner $miss" }
puts [format "clock: %s insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f), %s" \
  $corner $latest $insertion_limit $skew $skew_limit $verdict]
exit [expr {$verdict eq "FAIL"}]
