# Port buffers at their pins

# Port buffering puts one buffer on every signal port, and the global placer left the
# output buffers 450 um from their pins on average (790 um at most, run 8), so each
# output port net was a long wire inside the lane. The lane's timing view carries that
# wire as the output pin's capacitance (0.37 pF on rd_rsp_data), and at the top every
# lane output then broke the 0.8 ns slew limit whatever the top buffered (343 pins at
# global route). Each port buffer goes to its pin's x, in the first row; the resize step
# buffers the net behind it and detailed placement legalizes it there.
set block [ord::get_db_block]
set row_y [[lindex [$block getRows] 0] getOrigin]
foreach r [$block getRows] {
  set y [lindex [$r getOrigin] 1]
  if {$y < [lindex $row_y 1]} { set row_y [$r getOrigin] }
}
set first_row [lindex $row_y 1]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} { continue }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} { continue }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} { continue }
  set inst [[lindex $iterms 0] getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { continue }
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} { continue }
  $inst setLocation $x $first_row
  incr moved
}
if {$moved == 0} {
  error "port_buffers: no port buffer found"
}
puts "port_buffers: $moved port buffers at their pins"
