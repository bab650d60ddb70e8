# Routed nets that an ECO's detailed route must leave as they are

# The detailed router reads back every net on a non-default rule and rewrites it, even on
# a database that nothing else touched: it applies the rule's spacing to the tapered pin
# access that it drew itself (phantom Metal1 and Metal2 spacing markers at the clock
# buffers), rips those nets up there, and has left some of them in pieces (the lane's clk
# lost its Metal4 run from the port). Such nets are therefore held for the detailed route:
# each becomes a special net whose wiring is copied into special wires, which the router
# treats as fixed shapes. Its own wire is detached, and its cells' pins and its guides
# are taken off: the router stops on a guide of a special net (DRT-0218), and crashes
# writing the access points of a special net's pins. eco_release_held_nets puts
# everything back and fails if any held wire changed.

set ::eco_held [dict create]
set ::eco_held_insts [dict create]
set ::eco_rule_nets [dict create]

# Iterations of an ECO's detailed route. A held pin-access piece and the pin of an
# untouched signal net 0.28 um beside it, clean in the routed lane and at the routing
# check after the ECO, read as one Metal2 spacing marker while the piece is a special
# wire. The router cannot move either, so it would run all its 64 iterations; the
# changed nets had converged by the fifth.
set ::eco_route_end_iteration 10

# Nets on a non-default rule as read, before any global route of the ECO: the
# incremental global route may disable a rule to relieve congestion (GRT-0273).
proc eco_note_rule_nets {block} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      dict set ::eco_rule_nets [$net getName] [$net getNonDefaultRule]
    }
  }
}

# Wiring of a net as special wires, from the wire's encoding. Segments on the net's rule
# (after a RULE entry) go on the net itself, which keeps its rule. The pin access that
# the router tapered to the default width, the vias and the router's patches go on a
# companion special net without a rule: on the net itself the router held them to the
# rule's spacing and marked the cells and wires beside them (0.28 um against 0.42 um
# of CTS_NDR on Metal2).
proc eco_segment_box {first second width} {
  lassign $first x1 y1 ext1
  lassign $second x2 y2 ext2
  set half [expr {$width / 2}]
  if {$y1 == $y2} {
    if {$x1 > $x2} { lassign [list $x2 $ext2 $x1 $ext1] x1 ext1 x2 ext2 }
    return [list [expr {$x1 - $ext1}] [expr {$y1 - $half}] [expr {$x2 + $ext2}] [expr {$y1 + $half}]]
  }
  if {$y1 > $y2} { lassign [list $y2 $ext2 $y1 $ext1] y1 ext1 y2 ext2 }
  return [list [expr {$x1 - $half}] [expr {$y1 - $ext1}] [expr {$x1 + $half}] [expr {$y2 + $ext2}]]
}

proc eco_copy_to_special {net access_net} {
  set wire [$net getWire]
  set rule_wire [odb::dbSWire_create $net ROUTED]
  set access_wire [odb::dbSWire_create $access_net ROUTED]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes 0
  set layer NULL
  set point {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch $opcode {
      0 - 1 - 2 - 3 {
        # PATH, JUNCTION, SHORT, VWIRE
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set target $access_wire
        set point {}
      }
      11 {
        # RULE
        set width [[$decoder getRule] getWidth]
        set target $rule_wire
      }
      4 - 5 {
        # POINT, POINT_EXT
        if {$opcode == 4} {
          set next [concat [$decoder getPoint] [expr {$width / 2}]]
        } else {
          set next [$decoder getPoint_ext]
        }
        if {[llength $point]} {
          odb::dbSBox_create $target $layer {*}[eco_segment_box $point $next $width] NONE
          incr shapes
        }
        set point $next
      }
      6 - 7 {
        # VIA, TECH_VIA
        set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $point x y
        odb::dbSBox_create $access_wire $via $x $y NONE
        incr shapes
        set bottom [$via getBottomLayer]
        set layer [expr {[$layer getName] eq [$bottom getName] ? [$via getTopLayer] : $bottom}]
        set width [$layer getWidth]
        set target $access_wire
        set point [list $x $y [expr {$width / 2}]]
      }
    }
  }

  # patches: RECT after PATH and one point, which the decoder gives no box for in Tcl
  set tech [[ord::get_db] getTech]
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) != 14} { continue }
    set layout [lmap offset {-3 -2 -1 1 2 3} {expr {[$wire getOpcode [expr {$index + $offset}]] & 31}}]
    if {$layout ne {0 4 5 11 11 11}} {
      error "eco_hold: patch of [$net getName] at entry $index not in PATH, X, Y, RECT form ($layout)"
    }
    set patch_layer [odb::dbTechLayer_getTechLayer $tech [$wire getData [expr {$index - 3}]]]
    set x [$wire getData [expr {$index - 2}]]
    set y [$wire getData [expr {$index - 1}]]
    lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] dx1 dy1 dx2 dy2
    odb::dbSBox_create $access_wire $patch_layer [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
      [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}] NONE
    incr shapes
  }
  return $shapes
}

proc eco_wire_print {wire} {
  set sum 0
  for {set index 0} {$index < [$wire length]} {incr index} {
    set sum [expr {($sum * 31 + [$wire getOpcode $index] * 7 + [$wire getData $index]) % 2147483647}]
  }
  return [list [$wire length] $sum]
}

# Holds one routed net: its wiring becomes special wires, its pins and guides come off.
proc eco_hold_net {net} {
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
      [$guide isJumper] [$guide isConnectedToTerm]]
    odb::dbGuide_destroy $guide
  }
  set block [$net getBlock]
  set access_net [odb::dbNet_create $block eco_hold_access_[dict size $::eco_held]]
  $access_net setSpecial
  $access_net setSigType CLOCK
  set shapes [eco_copy_to_special $net $access_net]
  # dont_touch on the net or its cells would refuse the disconnection (ODB-0370)
  set iterms {}
  set kept_net [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $::eco_held_insts [$inst getName]]} {
      dict set ::eco_held_insts [$inst getName] [$inst isDoNotTouch]
    }
    lappend iterms $iterm
    $inst setDoNotTouch 0
    $iterm disconnect
  }
  set wire [$net getWire]
  set print [eco_wire_print $wire]
  $wire detach
  $net setSpecial
  dict set ::eco_held [$net getName] [list $wire $print $iterms $kept_net $guides $access_net]
  return $shapes
}

# Holds every net noted on a non-default rule whose wire the ECO kept, with its rule.
proc eco_hold_rule_nets {block} {
  if {![dict size $::eco_rule_nets]} {
    error "eco_hold: no net on a non-default rule noted (eco_note_rule_nets)"
  }
  set shapes 0
  set restored_rules 0
  set held 0
  dict for {name rule} $::eco_rule_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} { continue }
    if {[$net getNonDefaultRule] ne $rule} {
      $net setNonDefaultRule $rule
      incr restored_rules
    }
    incr shapes [eco_hold_net $net]
    incr held
  }
  puts "eco_hold: $held nets on a non-default rule held, $shapes shapes, $restored_rules rules given back"
}

# Holds the routed signal nets whose pins' bounding box stays RADIUS um clear of every
# CHANGED cell (a list of dbInst) and that are not in KEEP (a dict of net names routed
# again). The detailed route then works only on the nets routed again and on the nets
# round the changed cells; the rest of the routed lane stays as built (eco.tcl).
proc eco_hold_far_nets {block changed radius keep} {
  set reach [ord::microns_to_dbu $radius]
  set areas {}
  foreach inst $changed {
    set box [$inst getBBox]
    lappend areas [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set shapes 0
  set held 0
  set near 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} { continue }
    if {[dict exists $keep [$net getName]] || [$net getNonDefaultRule] ne "NULL"} { continue }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    set is_near 0
    if {[llength $xs]} {
      set net_x1 [tcl::mathfunc::min {*}$xs]
      set net_x2 [tcl::mathfunc::max {*}$xs]
      set net_y1 [tcl::mathfunc::min {*}$ys]
      set net_y2 [tcl::mathfunc::max {*}$ys]
      foreach area $areas {
        lassign $area x1 y1 x2 y2
        if {$net_x2 >= $x1 && $net_x1 <= $x2 && $net_y2 >= $y1 && $net_y1 <= $y2} {
          set is_near 1
          break
        }
      }
    }
    if {$is_near} {
      incr near
      continue
    }
    incr shapes [eco_hold_net $net]
    incr held
  }
  puts "eco_hold: $held signal nets held as built, $shapes shapes; $near nets over or beside the changed cells left to the router"
}

proc eco_release_held_nets {block} {
  set changed {}
  dict for {name entry} $::eco_held {
    lassign $entry wire print iterms kept_net guides access_net
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    odb::dbNet_destroy $access_net
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      lappend changed $name
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
    foreach iterm $iterms {
      $iterm connect $net
    }
    $net setDoNotTouch $kept_net
    foreach guide $guides {
      lassign $guide layer via_layer box congested jumper term
      set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $term
    }
    if {[eco_wire_print [$net getWire]] ne $print} {
      lappend changed $name
    }
  }
  dict for {name kept} $::eco_held_insts {
    [$block findInst $name] setDoNotTouch $kept
  }
  puts "eco_hold: [dict size $::eco_held] held nets released, [llength $changed] changed"
  set ::eco_held [dict create]
  set ::eco_held_insts [dict create]
  if {[llength $changed]} {
    error "eco_hold: the detailed route changed held nets: [lrange $changed 0 9]"
  }
}

# Pins of every signal net, to find afterwards the nets whose pins changed. A repair can
# swap the inputs of a cell (repair_timing's pin swap) without moving or resizing it, and
# a net whose pins changed keeps wires to its old pins: on the fourth top pass, five nets
# of the read-out came out open and one unrouted when only the nets of new, resized and
# moved cells were routed again.
proc eco_net_pins_snapshot {block} {
  set snapshot [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set snapshot [$net getName] [lsort $pins]
  }
  return $snapshot
}

# Nets (name -> dbNet) that are new or whose pins differ from the snapshot
proc eco_changed_nets {block snapshot} {
  set changed [dict create]
  set now [eco_net_pins_snapshot $block]
  dict for {name pins} $now {
    if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne $pins} {
      dict set changed $name [$block findNet $name]
    }
  }
  return $changed
}
