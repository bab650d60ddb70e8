# The lane's wire and via parasitics for every stage of its flow, per corner
# ORFS sources this file in place of the platform's setRC.tcl when it loads a
# design (LAYER_PARASITICS_FILE), and the lane's own hooks source it again
# (HARQ_RC_TCL), so that placement, the tree stage's repairs and the repair after
# global routing all see the wires that sign-off will extract.
# The figures are fitted by least squares to sign-off's extraction of routed lane
# run 11 (20,517 signal and 723 clock nets; make rc-fit, scripts/rc_lengths.py and
# scripts/rc_fit.py; runs/lane_route.rst, "Estimates fitted to sign-off's
# extraction"), then scaled as sign-off scales its capacitance: 1.12 at the slow
# corner, 0.88 at the fast one. Every via gets the tech LEF's resistance (20 ohm a
# cut from Via1 to Via4). The platform's correlated figures (setRC.tcl), which the
# lane used before, give Metal5 0.086 fF/um where sign-off extracts 0.20, and
# Metal2 2.5 ohm/um where the kit's 0.103 ohm a square gives 0.44: lane run 18
# read +0.014 ns of setup after the route stage's repair with them and -0.549 ns at
# sign-off. Units are kohm and pF per um.
source $::env(PLATFORM_DIR)/setRC.tcl

set rc_spread {slow 1.12 fast 0.88}

foreach {layer resistance capacitance} {
    Metal2 4.37E-04 1.614E-04
    Metal3 4.47E-04 2.177E-04
    Metal4 4.25E-04 1.815E-04
    Metal5 4.37E-04 2.024E-04
} {
    foreach {corner spread} $rc_spread {
        set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $spread}] -corner $corner
    }
}

foreach {kind resistance capacitance} {
    -signal 4.39E-04 2.023E-04
    -clock  4.36E-04 1.931E-04
} {
    foreach {corner spread} $rc_spread {
        set_wire_rc $kind -resistance $resistance -capacitance [expr {$capacitance * $spread}] -corner $corner
    }
}

foreach {via resistance} {Via1 2.0E-2 Via2 2.0E-2 Via3 2.0E-2 Via4 2.0E-2 TopVia1 4.0E-3 TopVia2 2.2E-3} {
    foreach {corner spread} $rc_spread {
        set_layer_rc -via $via -resistance $resistance -corner $corner
    }
}
