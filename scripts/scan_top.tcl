# Scan chains of harq_top with its four lanes, traced flat from each scan_out[k] back to scan_in[k]
#   TOP_NETLIST, LANE_NETLIST  gate netlists of harq_top and harq_lane
#   CHAIN_DIR                  folder that receives chain_K.txt, the flops of chain K in shift order

set platform /opt/orfs/flow/platforms/ihp-sg13g2
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach name {TOP_NETLIST LANE_NETLIST CHAIN_DIR} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist
foreach file [list $::env(TOP_NETLIST) $::env(LANE_NETLIST) $platform/lef/sg13g2_tech.lef \
                $platform/lef/sg13g2_stdcell.lef $platform/lef/$sram.lef \
                $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $platform/lib/${sram}_typ_1p20V_25C.lib] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# flat design
# The lane netlist is read as a module, so link_design flattens each u_lane<i>
# into the top and the chains run through the lanes' own flops.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/${sram}_typ_1p20V_25C.lib
if {[catch {
  read_verilog $::env(LANE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design harq_top
} message]} {
  fail "cannot link harq_top: $message"
}
set block [ord::get_db_block]

# chain plan: chains 0 to 2 on clk and 3 on pclk take the top's flops, chain 4 + i runs through
# u_lane<i> and then through clk flops of the top
set plan {0 clk top 1 clk top 2 clk top 3 pclk top 4 clk u_lane0 5 clk u_lane1 6 clk u_lane2 7 clk u_lane3}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

# partition of an instance: the lane it was flattened from, or top
proc partition_of {inst} {
  if {[regexp {^(u_lane[0-3])/} [plain [$inst getName]] -> lane]} {
    return $lane
  }
  return top
}

# The cell pin that drives a net, or the input port that drives it
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  return [list none ""]
}

# Walk back from a pin through buffers and inverters to a scan flop's Q or to an input port.
proc source_of {iterm} {
  set inversions 0
  set hops 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] is unconnected"
    }
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      return [list port $driver $inversions $hops]
    }
    if {$kind eq "none"} {
      fail "[plain [$net getName]] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $inst]} {
      if {[[$driver getMTerm] getName] ne "Q"} {
        fail "[plain [$inst getName]] drives [plain [$net getName]] from [[$driver getMTerm] getName], not Q"
      }
      return [list flop $inst $inversions $hops]
    }
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![regexp {^sg13g2_(buf|dlygate|dlyb)} $master]} {
      fail "[plain [$net getName]] is driven by [plain [$inst getName]] ($master), not by a buffer, an inverter or a scan flop"
    }
    set iterm [$inst findITerm A]
    if {[incr hops] > 64} {
      fail "more than 64 buffers in a row behind [plain [$net getName]]"
    }
  }
}

# Clock port behind a clock pin, through buffers, inverters and clock gates, with the
# number of inversions on the way
proc clock_behind {iterm} {
  set inversions 0
  for {set hops 0} {$hops < 64} {incr hops} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list "" 0]
    }
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      return [list $driver $inversions]
    }
    if {$kind eq "none"} {
      return [list "" 0]
    }
    set inst [$driver getInst]
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      incr inversions
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return [list "" 0]
    }
  }
  return [list "" 0]
}

# Port behind an input pin, through buffers
proc port_behind {iterm} {
  for {set hops 0} {$hops < 64} {incr hops} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      return $driver
    }
    if {$kind eq "none" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return ""
}

# every chain, scan_out[k] back to scan_in[k]
set owner [dict create]
set faults 0
file mkdir $::env(CHAIN_DIR)
foreach {chain clock partition} $plan {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "chain $chain: no scan_out\[$chain\] port or net"
  }
  lassign [driver_of [$port getNet]] kind driver
  if {$kind ne "cell"} {
    fail "chain $chain: scan_out\[$chain\] is not driven by a cell"
  }

  # from the port's driver, which may be the last flop or a buffer in front of the port
  set step [source_of $driver]

  set flops {}
  set inversions 0
  set buffers 0
  while {1} {
    lassign $step kind next count hops
    incr inversions $count
    incr buffers $hops
    if {$kind eq "port"} {
      if {$next ne "scan_in\[$chain\]"} {
        fail "chain $chain: scan_out\[$chain\] traces back to port $next, not scan_in\[$chain\]"
      }
      break
    }
    set name [plain [$next getName]]
    if {[dict exists $owner $name]} {
      fail "chain $chain: $name is met twice, on chain [dict get $owner $name] and chain $chain"
    }
    dict set owner $name $chain
    lappend flops $next
    set step [source_of [$next findITerm SCD]]
  }
  set flops [lreverse $flops]
  set length [llength $flops]
  if {$length == 0} {
    fail "chain $chain: scan_in\[$chain\] reaches scan_out\[$chain\] without a flop"
  }

  # clock, edge and partition of every flop, the partitions in shift order
  set clocks [dict create]
  set parts [dict create]
  set order {}
  foreach flop $flops {
    lassign [clock_behind [$flop findITerm CLK]] source inverted
    if {$source eq ""} {
      set source "no clock port"
    } elseif {$inverted % 2} {
      set source "$source inverted"
    }
    dict incr clocks $source
    set part [partition_of $flop]
    dict incr parts $part
    if {[lindex $order end] ne $part} {
      lappend order $part
    }
  }
  if {[dict keys $clocks] ne [list $clock]} {
    puts "FAIL: chain $chain: flops clocked from [join [dict keys $clocks] {, }] (counts [join [dict values $clocks] {, }]), not $clock alone"
    incr faults
  }
  set allowed [list [list $partition]]
  if {$partition ne "top"} {
    lappend allowed [list $partition top]
  }
  if {$order ni $allowed} {
    puts "FAIL: chain $chain: flops of [join $order {, then }] in shift order (counts [join [dict values $parts] {, }]), not [join [lindex $allowed end] {, then }]"
    incr faults
  }

  set last [plain [[lindex $flops end] getName]]
  puts "chain $chain: clock $clock, length $length, inversions [expr {$inversions % 2}], buffers $buffers, inverters $inversions"
  puts "chain $chain: first [plain [[lindex $flops 0] getName]]"
  puts "chain $chain: last $last"
  if {$partition ne "top"} {
    set counts {}
    foreach part [list $partition top] {
      lappend counts [expr {[dict exists $parts $part] ? [dict get $parts $part] : 0}]
    }
    puts "chain $chain: [lindex $counts 0] flops of $partition, then [lindex $counts 1] of the top"
  }
  if {[string match *stage1* $last]} {
    puts "chain $chain: note, ends on a synchronizer's first stage"
  }

  set handle [open $::env(CHAIN_DIR)/chain_$chain.txt w]
  set position 0
  foreach flop $flops {
    puts $handle "[incr position] [plain [$flop getName]]"
  }
  close $handle
}

# every scan flop on a chain and enabled from scan_en
set total 0
set missing {}
set unenabled {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  incr total
  if {![dict exists $owner [plain [$inst getName]]]} {
    lappend missing [plain [$inst getName]]
  }
  if {[port_behind [$inst findITerm SCE]] ne "scan_en"} {
    lappend unenabled [plain [$inst getName]]
  }
}
foreach name [lrange $missing 0 19] {
  puts "FAIL: $name is on no chain"
}
foreach name [lrange $unenabled 0 19] {
  puts "FAIL: $name does not take its scan enable from scan_en"
}
puts "flops: $total scan flops, [llength $missing] on no chain, [llength $unenabled] not enabled from scan_en"

if {$faults || [llength $missing] || [llength $unenabled] || $total == 0} {
  puts "trace: FAIL"
  exit 1
}
puts "trace: clean"
