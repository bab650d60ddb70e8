# Tie cells shared by up to eight nearby loads
# Synthesis gives every constant pin a tie cell of its own: the reset pin of
# every flop without a reset and the SRAMs' unused test inputs, about 2,750
# cells and 5% of the band. Once the loads are placed they are gathered again,
# eight to a tie cell, in 40 um columns walked up and down.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column [expr {round(40.0 * $dbu)}]
set loads [dict create]
set old_ties {}
set old_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_tie* [$master getName]]} { continue }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} { continue }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set load [$iterm getInst]
    set region [expr {[$load getRegion] eq "NULL" ? "" : [[$load getRegion] getName]}]
    # an SRAM's test inputs spread along its 785 um edge, so they go by pin, not by macro
    if {[[$load getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
    } else {
      lassign [$load getLocation] x y
    }
    set band [expr {$x / $column}]
    dict lappend loads [list [$master getName] [[$output getMTerm] getName] $region] \
      [list $band [expr {$band % 2 ? -$y : $y}] $x $y $iterm]
  }
  lappend old_ties $inst
  lappend old_nets $net
}

set before [llength $old_ties]
foreach inst $old_ties {
  foreach iterm [$inst getITerms] { $iterm disconnect }
  odb::dbInst_destroy $inst
}

set count 0
dict for {key group_loads} $loads {
  lassign $key master_name pin region_name
  set master [[ord::get_db] findMaster $master_name]
  set group_loads [lsort -integer -index 0 [lsort -integer -index 1 $group_loads]]
  for {set first 0} {$first < [llength $group_loads]} {incr first 8} {
    set group [lrange $group_loads $first [expr {$first + 7}]]
    set sum_x 0
    set sum_y 0
    foreach member $group {
      incr sum_x [lindex $member 2]
      incr sum_y [lindex $member 3]
    }
    set tie [odb::dbInst_create $block $master "shared_tie_[incr count]"]
    $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $tie setPlacementStatus PLACED
    if {$region_name ne ""} {
      [$block findRegion $region_name] addInst $tie
      [$block findGroup $region_name] addInst $tie
    }
    set net [odb::dbNet_create $block "shared_tie_net_$count"]
    [$tie findITerm $pin] connect $net
    foreach member $group { [lindex $member 4] connect $net }
  }
}
foreach net $old_nets {
  if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
}
puts "ties: $before tie cells replaced by $count, eight loads or fewer each"
