# After global placement: chains stitched in placement order, tie cells shared, and the
# instances recorded, so that the cells which repair adds can be told apart later.

set here [file dirname [info script]]
source [file join $here scan.tcl]
source [file join $here ties.tcl]

harq_scan_stitch location
harq_share_ties
global_connect
estimate_parasitics -placement

set names [open $::env(OBJECTS_DIR)/global_place_insts.txt w]
foreach inst [[ord::get_db_block] getInsts] {
    puts $names [$inst getName]
}
close $names
