# Repair on sign-off's parasitics, then the whole lane routed again
# The lane's ECO (eco.tcl) routes only the changed nets again between locked old wires,
# and its detailed route has not converged in the window's densest spot (run 11's ECO:
# 1,083 markers after eight passes; run 12's: 7,620 after three, 72% of them beside bank
# 1). Here the same repair is made (eco_repair.tcl), the changed cells are legalized as
# in the route stage (cells within 15 um of a changed one may move, legalize_near.tcl),
# and every signal wire is taken off. The result is written as the variant's tree stage
# (4_cts.odb, 4_cts.sdc), from which the route stage (global route, its repair, detailed
# route, antenna repair, fill) and the stock finish run as for any lane.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. common eco_hold.tcl]
source [file join [file dirname [info script]] legalize_near.tcl]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(HARQ_RC_TCL)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [info script]] eco_repair.tcl]

# legalization near the changed cells
set masters [dict create]
dict for {name entry} $before {
    dict set masters $name [lindex $entry 0]
}
route_repair_legalize $masters
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} { incr moved }
}

# every signal wire off; supply wires stay
set cleared 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
    $net clearGuides
}
puts "eco_reroute: [expr {[llength [$block getInsts]] - [dict size $before]}] cells more, $moved old cells moved, wires of $cleared nets taken off"

set sdc $::env(ECO_SOURCE)/4_cts.sdc
if {![file exists $sdc]} {
    set sdc $::env(ECO_SOURCE)/6_final.sdc
}
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
file copy -force $sdc $::env(RESULTS_DIR)/4_cts.sdc
