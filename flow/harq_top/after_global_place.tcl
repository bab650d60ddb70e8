# After global placement: chains stitched in placement order, tie cells shared, the strip's
# repeaters placed, and the instances recorded, so that the cells which repair adds can be
# told apart later.

set here [file dirname [info script]]
source [file join $here scan.tcl]
source [file join $here ties.tcl]
source [file join $here checks.tcl]
source [file join $here strip.tcl]

harq_scan_stitch location
harq_share_ties
harq_strip_repeaters $::env(TOP_STRIP_PITCH) $::env(TOP_STRIP_REPEATER) $::env(TOP_STRIP_MAX_FANOUT)
global_connect
estimate_parasitics -placement

set names [open $::env(OBJECTS_DIR)/global_place_insts.txt w]
foreach inst [[ord::get_db_block] getInsts] {
    puts $names [$inst getName]
}
close $names
