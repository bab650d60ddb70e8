# Holds the placed lane and its flow settings to the floorplan and scan targets.
# openroad -exit scripts/check_floorplan.tcl, from the project root.
#   LANE_ODB     placed lane (3_place.odb, or 3_3_place_gp.odb before legalization)
#   LANE_SYNTH   synthesized lane (1_synth.odb), for the start utilization
#   LANE_CONFIG  flow settings (flow/harq_lane/config.mk)
#   LANE_PENDING pending list (signoff/pending)
# The start utilization must be 52% within 2 points either way. A miss may stand as the
# pending row lane_floorplan:utilization, with its reason; the check then prints it as
# OPEN, and fails once the utilization is back in its band and the row is still there.

set results build/harq_lane/results/ihp-sg13g2/harq_lane/base
set inputs [dict create \
  LANE_ODB $results/3_place.odb LANE_SYNTH $results/1_synth.odb LANE_CONFIG flow/harq_lane/config.mk \
  LANE_PENDING signoff/pending]
dict for {name default} $inputs {
  set file [expr {[info exists ::env($name)] ? $::env($name) : $default}]
  if {![file readable $file]} {
    puts "FAIL: $name: cannot read $file"
    exit 1
  }
  dict set inputs $name $file
}

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# flow settings
set handle [open [dict get $inputs LANE_CONFIG]]
set config [read $handle]
close $handle
set settings [dict create]
foreach line [split $config "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
foreach {name wanted} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER TopMetal1 MACRO_PLACE_HALO {10 10}} {
  if {![dict exists $settings $name]} {
    fail "$name is not set in [dict get $inputs LANE_CONFIG]"
  } elseif {[dict get $settings $name] ne $wanted} {
    fail "$name is [dict get $settings $name], not $wanted"
  }
}

# synthesized standard-cell area, without the buffers that ABC inserts
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db [dict get $inputs LANE_SYNTH]
set synth_block [[$synth_db getChip] getBlock]
set synth_dbu [expr {double([$synth_block getDbUnitsPerMicron])}]
set synth_area 0.0
set synth_flops 0
foreach inst [$synth_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [string match sg13g2_buf_* [$master getName]]} { continue }
  set synth_area [expr {$synth_area + [$master getWidth] * [$master getHeight] / $synth_dbu / $synth_dbu}]
  if {[$master isSequential] && ![string match *lgcp* [$master getName]]} { incr synth_flops }
}
odb::dbDatabase_destroy $synth_db

read_db [dict get $inputs LANE_ODB]
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set halo 10.0

# macros: R0 along the north edge, MX along the south edge, halos clear
set macros {}
set keepout_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
  lappend macros $inst
  set box [$inst getBBox]
  set north [expr {[$box yMax] == [$core yMax]}]
  set south [expr {[$box yMin] == [$core yMin]}]
  set orient [$inst getOrient]
  if {!($north && $orient eq "R0") && !($south && $orient eq "MX")} {
    fail "[$inst getName] is $orient at y [um [$box yMin]] to [um [$box yMax]]: R0 on the north edge or MX on the south edge expected"
  }
  set x0 [expr {max([um [$box xMin]] - $halo, [um [$core xMin]])}]
  set y0 [expr {max([um [$box yMin]] - $halo, [um [$core yMin]])}]
  set x1 [expr {min([um [$box xMax]] + $halo, [um [$core xMax]])}]
  set y1 [expr {min([um [$box yMax]] + $halo, [um [$core yMax]])}]
  set keepout_area [expr {$keepout_area + ($x1 - $x0) * ($y1 - $y0)}]
}
if {[llength $macros] != 4} {
  fail "[llength $macros] SRAMs, not 4"
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} { continue }
    set a [$first getBBox]
    set b [$second getBBox]
    set gap [um [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax], [$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]]
    if {$gap < 2 * $halo} {
      fail "[$first getName] and [$second getName] are [format %.2f $gap] um apart, so their halos overlap"
    }
  }
}

# keep-outs: no row, and no legalized cell, within a halo of a macro
set legal [expr {![string match *3_3_place_gp* [dict get $inputs LANE_ODB]]}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set reach [expr {round($halo * [$block getDbUnitsPerMicron])}]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
      fail "row [$row getName] lies within $halo um of [$macro getName]"
    }
  }
  if {!$legal} { continue }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { continue }
    set c [$inst getBBox]
    if {[$c xMin] < $x1 && [$c xMax] > $x0 && [$c yMin] < $y1 && [$c yMax] > $y0} { incr intruders }
  }
}
if {$intruders} {
  fail "$intruders cells lie within $halo um of an SRAM"
}
if {!$legal} {
  puts "note: cells are not legalized in this database, so the keep-outs are held on the rows only"
}

# start utilization
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $keepout_area}]
set utilization [expr {100.0 * $synth_area / $free_area}]
puts [format "utilization: %.0f um2 of cells in %.0f um2 outside the SRAM keep-outs, %.1f%%" \
  $synth_area $free_area $utilization]
set handle [open [dict get $inputs LANE_PENDING]]
set pending_row ""
foreach line [split [read $handle] "\n"] {
  if {[regexp {^lane_floorplan:utilization\s+(.*)$} $line -> reason]} { set pending_row $reason }
}
close $handle
if {abs($utilization - 52.0) > 2.0} {
  if {$pending_row ne ""} {
    puts [format "OPEN: start utilization %.1f%% is outside 52%% +/- 2 \[pending: %s\]" $utilization $pending_row]
  } else {
    fail [format "start utilization %.1f%% is outside 52%% +/- 2" $utilization]
  }
} elseif {$pending_row ne ""} {
  fail "nothing fails under the pending row lane_floorplan:utilization: remove the row"
}

# pins: signals on the south edge between the south SRAMs, clk on Metal4 at the centre
set channel_west [um [$core xMin]]
set channel_east [um [$core xMax]]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box yMin] != [$core yMin]} { continue }
  set centre [um [expr {([$die xMin] + [$die xMax]) / 2}]]
  if {[um [$box xMax]] <= $centre} { set channel_west [expr {max($channel_west, [um [$box xMax]])}] }
  if {[um [$box xMin]] >= $centre} { set channel_east [expr {min($channel_east, [um [$box xMin]])}] }
}
set centre [um [expr {([$die xMin] + [$die xMax]) / 2}]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {[$box yMin] != [$die yMin]} {
        fail "$name is not on the south edge"
      } elseif {$x < $channel_west || $x > $channel_east} {
        fail [format "%s at x %.2f is outside the channel (%.2f to %.2f)" $name $x $channel_west $channel_east]
      }
      if {$name eq "clk" && ($layer ne "Metal4" || abs($x - $centre) > 0.48)} {
        fail [format "clk is on %s at x %.2f, not on Metal4 at the centre (%.2f)" $layer $x $centre]
      }
      if {$layer ni {Metal2 Metal4}} {
        fail "$name is on $layer"
      }
    }
  }
}

# supplies: pins on TopMetal1, no shape above it
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [expr {[$sbox isVia] ? "" : [[$sbox getTechLayer] getName]}]
      if {$layer eq "TopMetal2"} {
        fail "[$net getName] has a TopMetal2 shape"
        break
      }
    }
  }
  set bterm [$block findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    fail "[$net getName] has no supply pin"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        fail "[$net getName] pin on [[$box getTechLayer] getName]"
      }
    }
  }
}

# scan: every flop of the synthesized netlist is a scan flop now
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || ![$master isSequential] || [string match *lgcp* [$master getName]]} { continue }
  if {[string match sg13g2_sdf* [$master getName]]} { incr scan_flops } else { incr plain_flops }
}
puts "scan: $scan_flops scan flops, $plain_flops plain flops, $synth_flops flops synthesized"
if {!$scan_flops || $plain_flops || $scan_flops != $synth_flops} {
  fail "scan replacement is incomplete"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: clean"
