# Legalization near changed cells, for repairs on a placed or routed lane
# route_repair_snapshot gives every cell's master; route_repair_legalize, given such a
# snapshot, lets the cells within 15 um of a new or resized cell move and locks the rest.
# Used by the repair after global routing (route_repair.tcl) and by the full re-route
# after a repair on sign-off's parasitics (eco_reroute.tcl).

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
  puts "route_repair: [dict size $changed] places with new or resized cells, [llength $locked] cells locked"
  set status [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$status} {
    puts "route_repair: legalization with the other cells locked failed ($message), so they may move"
    detailed_placement
  }
}
