# After global placement: read-data registers at the macro pins, the scan chain by
# location, shared tie cells and the port buffers at their pins. The new cells then join
# the supplies with the buffers from port buffering and timing-driven placement.
source [file join [file dirname [info script]] read_registers.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] ties.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
global_connect
estimate_parasitics -placement
