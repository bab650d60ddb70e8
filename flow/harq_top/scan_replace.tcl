# Scan flops in place of the plain ones, ahead of the power grid
# scan_replace fails on this kit once the grid exists. The chains are stitched by name here
# and again by location after global placement (after_global_place.tcl).

source [file join [file dirname [info script]] scan.tcl]

scan_replace

set scan_flops 0
set clock_gates 0
set plain_flops {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL"} {
        incr scan_flops
    } elseif {[string match *lgcp* [$master getName]]} {
        incr clock_gates
    } elseif {[$master isSequential] && ![$master isBlock]} {
        lappend plain_flops [$inst getName]
    }
}
utl::info FLW 50 "scan flops $scan_flops, clock gates $clock_gates"
if {[llength $plain_flops] > 0} {
    utl::error FLW 51 "flops without a scan twin: [lrange $plain_flops 0 9]"
}

harq_scan_stitch name
