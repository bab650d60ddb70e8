# Netlist of a routed database with every cell that has a signal pin
# The stock final netlist (6_final.v) leaves out the antenna diodes, so flat timing found
# 48 lane nets whose SPEF names a diode pin that the netlist lacks. Only cells without a
# signal pin (fill) are left out here. NETLIST_ODB is read, NETLIST_OUT written.

read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]
set fillers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {$signals == 0} { lappend fillers [$master getName] }
    }
}
write_verilog -remove_cells $fillers $::env(NETLIST_OUT)
set kept 0
set diodes 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $fillers} { continue }
    incr kept
    if {[string match *antenna* $master]} { incr diodes }
}
if {$kept == 0} { error "netlist_all_cells: no cell in $::env(NETLIST_ODB)" }
puts "netlist_all_cells: $kept instances ($diodes antenna diodes) in $::env(NETLIST_OUT)"
