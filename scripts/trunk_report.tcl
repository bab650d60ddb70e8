# Clock trunk segments: layer, width and spacing from the routed databases
# openroad -exit scripts/trunk_report.tcl, from the project root, with
#   TRUNK_LEVELS    levels to judge (default "lane top")
#   TRUNK_LANE_ODB  routed lane (default the 6_final.odb of HARQ_LANE_VARIANT, base)
#   TRUNK_TOP_ODB   routed top (default the 6_final.odb of HARQ_TOP_VARIANT, base)
#   TRUNK_CSV       segment table (default build/flat_checks/trunk/trunk.csv)

set levels [expr {[info exists ::env(TRUNK_LEVELS)] ? $::env(TRUNK_LEVELS) : "lane top"}]
set lane_variant [expr {[info exists ::env(HARQ_LANE_VARIANT)] ? $::env(HARQ_LANE_VARIANT) : "base"}]
set top_variant [expr {[info exists ::env(HARQ_TOP_VARIANT)] ? $::env(HARQ_TOP_VARIANT) : "base"}]
set files [dict create \
  lane [expr {[info exists ::env(TRUNK_LANE_ODB)] ? $::env(TRUNK_LANE_ODB) : "build/harq_lane/results/ihp-sg13g2/harq_lane/$lane_variant/6_final.odb"}] \
  top [expr {[info exists ::env(TRUNK_TOP_ODB)] ? $::env(TRUNK_TOP_ODB) : "build/harq_top/results/ihp-sg13g2/harq_top/$top_variant/6_final.odb"}]]
set csv [expr {[info exists ::env(TRUNK_CSV)] ? $::env(TRUNK_CSV) : "build/flat_checks/trunk/trunk.csv"}]
if {![llength $levels]} {
  puts "FAIL: no level to judge"
  exit 1
}
foreach level $levels {
  if {![dict exists $files $level]} {
    puts "FAIL: unknown level $level"
    exit 1
  }
  if {![file readable [dict get $files $level]]} {
    puts "FAIL: cannot read [dict get $files $level]"
    exit 1
  }
}

set trunk_layers {Metal4 Metal5}
# Pin access: below Metal4 a trunk net may only drop to a pin through vias and
# Metal1 to Metal3 that lie over the cells on the net, grown by this margin (um).
set stub_margin 0.5
# Spacing is searched this far (um); nothing nearer reads as "over".
set search 5.0
set bucket 10.0

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

# Shapes of a net's routing: {kind layer x0 y0 x1 y1 bottom top metals}, in dbu.
# A via gives its name, outline, bottom and top routing layers, and its metal
# boxes as {layer x0 y0 x1 y1} each.
proc via_metals {via x y} {
  set metals {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} { continue }
    lappend metals [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $metals
}

proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend shapes [list via [$via getName] {*}$box [[$via getBottomLayer] getName] [[$via getTopLayer] getName] \
          [via_metals $via {*}[$shape getViaXY]]]
      } else {
        set layer [[$shape getTechLayer] getName]
        lappend shapes [list wire $layer {*}$box $layer $layer [list [list $layer {*}$box]]]
      }
    }
  }
  return $shapes
}

# Whether the union of the boxes covers a shape, along its length or its width
proc covered {shape boxes} {
  lassign $shape x0 y0 x1 y1
  foreach {low high across_low across_high along} {0 2 1 3 x 1 3 0 2 y} {
    set spans {}
    foreach box $boxes {
      if {[lindex $box $across_low] <= [lindex $shape $across_low] && [lindex $box $across_high] >= [lindex $shape $across_high]} {
        lappend spans [list [lindex $box $low] [lindex $box $high]]
      }
    }
    set reach [lindex $shape $low]
    foreach span [lsort -integer -index 0 $spans] {
      if {[lindex $span 0] > $reach} { break }
      set reach [expr {max($reach, [lindex $span 1])}]
    }
    if {$reach >= [lindex $shape $high]} { return 1 }
  }
  return 0
}

# Master-relative box to the placed instance's coordinates
proc place_box {inst x0 y0 x1 y1} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x y
  set corners {}
  foreach {px py} [list $x0 $y0 $x1 $y1] {
    switch [$inst getOrient] {
      R0     { lappend corners $px $py }
      MX     { lappend corners $px [expr {$height - $py}] }
      MY     { lappend corners [expr {$width - $px}] $py }
      R180   { lappend corners [expr {$width - $px}] [expr {$height - $py}] }
      R90    { lappend corners [expr {$height - $py}] $px }
      R270   { lappend corners $py [expr {$width - $px}] }
      MXR90  { lappend corners $py $px }
      MYR90  { lappend corners [expr {$height - $py}] [expr {$width - $px}] }
    }
  }
  lassign $corners ax ay bx by
  return [list [expr {$x + min($ax, $bx)}] [expr {$y + min($ay, $by)}] [expr {$x + max($ax, $bx)}] [expr {$y + max($ay, $by)}]]
}

# Every other shape on the trunk layers, in buckets: wires and vias of other
# nets, supply wires, block pins, instance pins and obstructions. Obstructions of
# a hardened lane are left out, because its abstract covers its own clock pin;
# the lane's wiring there is judged in the lane's database.
proc index_shapes {block} {
  global trunk_layers bucket_dbu
  set index [dict create]
  set add {{owner layer x0 y0 x1 y1} {
    upvar index index
    global bucket_dbu
    for {set i [expr {$x0 / $bucket_dbu}]} {$i <= $x1 / $bucket_dbu} {incr i} {
      for {set j [expr {$y0 / $bucket_dbu}]} {$j <= $y1 / $bucket_dbu} {incr j} {
        dict lappend index $layer,$i,$j [list $owner $x0 $y0 $x1 $y1]
      }
    }
  }}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            foreach metal [via_metals $via {*}[$box getViaXY]] {
              if {[lindex $metal 0] in $trunk_layers} { apply $add "supply $name" {*}$metal }
            }
          } elseif {[[$box getTechLayer] getName] in $trunk_layers} {
            apply $add "supply $name" [[$box getTechLayer] getName] {*}$coords
          }
        }
      }
      continue
    }
    foreach shape [wire_shapes $net] {
      foreach metal [lindex $shape 8] {
        if {[lindex $metal 0] in $trunk_layers} { apply $add "net $name" {*}$metal }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [expr {$net eq "NULL" ? [$bterm getName] : [$net getName]}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer in $trunk_layers} {
          apply $add "net $name" $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set owner [expr {$net eq "NULL" ? "pin [$inst getName]/[[$iterm getMTerm] getName]" : "net [$net getName]"}]
      foreach pair [$iterm getGeometries] {
        lassign $pair layer rect
        if {[$layer getName] in $trunk_layers} {
          apply $add $owner [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        }
      }
    }
    if {[$master getName] eq "harq_lane"} { continue }
    foreach obstruction [$master getObstructions] {
      set layer [$obstruction getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni $trunk_layers} { continue }
      apply $add "obstruction [$inst getName]" [$layer getName] \
        {*}[place_box $inst [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
    }
  }
  return $index
}

# Distance between two boxes; 0 where they touch or overlap
proc gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
  set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
  return [expr {hypot($dx, $dy)}]
}

# nearest shape of another net on the layer: {distance owner}, or {} within the search
proc nearest {index net_name layer box} {
  global bucket_dbu search_dbu
  lassign $box x0 y0 x1 y1
  set best {}
  for {set i [expr {($x0 - $search_dbu) / $bucket_dbu}]} {$i <= ($x1 + $search_dbu) / $bucket_dbu} {incr i} {
    for {set j [expr {($y0 - $search_dbu) / $bucket_dbu}]} {$j <= ($y1 + $search_dbu) / $bucket_dbu} {incr j} {
      if {![dict exists $index $layer,$i,$j]} { continue }
      foreach entry [dict get $index $layer,$i,$j] {
        set owner [lindex $entry 0]
        if {$owner eq "net $net_name"} { continue }
        set distance [gap $box [lrange $entry 1 4]]
        if {$distance <= $search_dbu && (![llength $best] || $distance < [lindex $best 0])} {
          set best [list $distance $owner]
        }
      }
    }
  }
  return $best
}

# Top trunk: every net from the clk port through the trunk buffers to a lane's clk pin
proc top_trunk {block} {
  set port [$block findBTerm clk]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no clk port net" }
  set root [$port getNet]
  set nets {}
  set lanes 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "harq_lane"} { continue }
    incr lanes
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    set steps 0
    while {1} {
      if {$net eq "NULL"} { error "[$inst getName]/clk is not connected" }
      if {$net ni $nets} { lappend nets $net }
      if {$net eq $root} { break }
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend driver $iterm }
      }
      if {[llength $driver] != 1} { error "[$net getName] has [llength $driver] drivers" }
      set cell [[$driver getInst] getMaster]
      set inputs {}
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
      }
      if {[llength $inputs] != 1 || ![string match sg13g2_buf* [$cell getName]] && ![string match sg13g2_inv* [$cell getName]]} {
        error "[$net getName] is driven by [[$driver getInst] getName] ([$cell getName]), not a trunk buffer"
      }
      set net [[lindex $inputs 0] getNet]
      if {[incr steps] > 100} { error "no way back to clk from [$inst getName]" }
    }
  }
  if {$lanes != 4} { error "$lanes lanes, not 4" }
  return $nets
}

# Lane first level: the clk port net and the outputs of the buffers that it
# drives, the nets that the lane's clock-tree script gives the trunk rule
proc lane_trunk {block} {
  set port [$block findBTerm clk]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no clk port net" }
  set root [$port getNet]
  set nets [list $root]
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf* [[$inst getMaster] getName]]} { continue }
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL"} { lappend nets $output }
  }
  if {[llength $nets] < 2} { error "no root buffer on [$root getName]" }
  return $nets
}

set rows {}
set counts [dict create]
foreach level $levels {
  set file [dict get $files $level]
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
    puts "FAIL: $file holds no design"
    exit 1
  }
  set block [[$db getChip] getBlock]
  set tech [$db getTech]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set bucket_dbu [expr {round($bucket * $dbu)}]
  set search_dbu [expr {round($search * $dbu)}]
  set margin_dbu [expr {round($stub_margin * $dbu)}]
  set minimum [dict create]
  foreach name $trunk_layers {
    set layer [$tech findLayer $name]
    dict set minimum $name [list [expr {[$layer getWidth] / $dbu}] [expr {[$layer getSpacing] / $dbu}]]
  }

  if {[catch {${level}_trunk $block} nets]} {
    puts "FAIL: $level: $nets"
    exit 1
  }
  puts "trunk: $level [file tail $file], [llength $nets] nets: [join [lmap net $nets {$net getName}] {, }]"
  set index [index_shapes $block]

  foreach net $nets {
    set name [$net getName]
    set shapes [wire_shapes $net]
    if {![llength $shapes]} {
      fail "$level $name has no routed wire"
      continue
    }
    set rule [$net getNonDefaultRule]
    set rule [expr {$rule eq "NULL" ? "default" : [$rule getName]}]

    # outlines of the cells on the net, for the pin-access stubs; a lane's
    # clock pin is on Metal4 and needs none
    set cells {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} { continue }
      set box [[$iterm getInst] getBBox]
      lappend cells [list [expr {[$box xMin] - $margin_dbu}] [expr {[$box yMin] - $margin_dbu}] \
        [expr {[$box xMax] + $margin_dbu}] [expr {[$box yMax] + $margin_dbu}]]
    }

    foreach shape $shapes {
      lassign $shape kind layer x0 y0 x1 y1 bottom top
      set box [list $x0 $y0 $x1 $y1]
      set width ""
      set spacing ""
      set nearest ""
      set verdict ok
      set trunk_metal [expr {$bottom in $trunk_layers && $top in $trunk_layers}]
      if {!$trunk_metal} {
        set below [expr {$top in {Metal1 Metal2 Metal3} || ($bottom in {Metal1 Metal2 Metal3} && $top eq "Metal4")}]
        if {$below && [covered $box $cells]} {
          set kind [expr {$kind eq "via" ? "stub via" : "stub"}]
        } else {
          set verdict "layer"
        }
      } elseif {$kind eq "wire"} {
        lassign [dict get $minimum $layer] min_width min_spacing
        set width [expr {min($x1 - $x0, $y1 - $y0) / $dbu}]
        if {$width < 2 * $min_width - 1e-6} { set verdict "width" }
        set found [nearest $index $name $layer $box]
        if {[llength $found]} {
          set spacing [expr {[lindex $found 0] / $dbu}]
          set nearest [lindex $found 1]
          if {$spacing < 2 * $min_spacing - 1e-6} {
            set verdict [expr {$verdict eq "ok" ? "spacing" : "$verdict spacing"}]
          }
        }
      }
      dict incr counts $level,$kind
      if {$verdict ne "ok"} {
        fail [format "%s %s: %s %s at (%.3f %.3f) (%.3f %.3f) %s%s%s" $level $name $kind $layer \
          [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] \
          [expr {$width eq "" ? "" : [format "width %.3f um " $width]}] \
          [expr {$spacing eq "" ? "" : [format "spacing %.3f um to %s " $spacing $nearest]}] "($verdict)"]
      }
      set judged [expr {$trunk_metal && $kind eq "wire"}]
      set width_min [if {$judged} { format %.3f [expr {2 * [lindex [dict get $minimum $layer] 0]}] }]
      set spacing_min [if {$judged} { format %.3f [expr {2 * [lindex [dict get $minimum $layer] 1]}] }]
      set spacing_text [if {$spacing ne ""} { format %.3f $spacing } elseif {$judged} { string cat "over " $search }]
      lappend rows [list $level $name $rule $kind $layer \
        {*}[lmap value $box { format %.3f [expr {$value / $dbu}] }] \
        [if {$width ne ""} { format %.3f $width }] $width_min $spacing_text $spacing_min \
        $nearest $verdict]
    }
  }
  odb::dbDatabase_destroy $db
}

file mkdir [file dirname $csv]
set handle [open $csv w]
puts $handle "level,net,rule,kind,layer,x0_um,y0_um,x1_um,y1_um,width_um,width_min_um,spacing_um,spacing_min_um,nearest,verdict"
foreach row $rows {
  puts $handle [join [lmap field $row {
    if {[string match {*[,\"]*} $field]} { string cat \" [string map {\" \"\"} $field] \" } else { set field }
  }] ,]
}
close $handle

foreach level $levels {
  set parts {}
  foreach kind {wire via stub "stub via"} {
    if {[dict exists $counts $level,$kind]} { lappend parts "[dict get $counts $level,$kind] ${kind}s" }
  }
  puts "trunk: $level [expr {[llength $parts] ? [join $parts {, }] : "no segments"}]"
}
puts "trunk: table in $csv"
if {$failures} {
  puts "trunk: FAIL, $failures faults ([join $levels { and }])"
  exit 1
}
puts "trunk: PASS ([join $levels { and }]): every segment on Metal4 or Metal5 at twice the minimum width and spacing, pin access aside"
