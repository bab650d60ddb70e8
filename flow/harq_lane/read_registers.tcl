# Read-data registers at the macro pins

# A_DOUT may drive 64 fF, and a read-data register left where the global placer put it
# loaded the pin with up to 94 fF of route. Each register goes to its pin's x, one row
# outside the halo on the band side; the resize step and detailed placement then
# legalize them there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round(10.0 * $dbu)}]
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} { continue }
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$macro getOrient] eq "R0"} {
      set y [expr {[$box yMin] - $halo - $row}]
    } else {
      set y [expr {[$box yMax] + $halo}]
    }
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {$inst eq $macro || ![$sink isInputSignal] || ![[$inst getMaster] isSequential]} { continue }
      $inst setLocation $x $y
      incr moved
    }
  }
}
if {$moved == 0} {
  error "read_registers: no register behind any A_DOUT pin"
}
puts "read_registers: $moved read-data registers at their macro pins"
