# Wire and via parasitics for the flow's estimates, per corner
# Sign-off scales the kit's extracted capacitance by 1.12 at the slow corner and by
# 0.88 at the fast one, and gives every via the tech LEF's resistance (20 ohm a cut
# from Via1 to Via4), where the platform's estimate has one capacitance and a tenth
# of that resistance. The platform's correlated wire figures are kept, and scaled the
# same way, so that the repairs after the tree and after global routing see the
# corner that sign-off will time. Units are kohm and pF per um.
set rc_spread {slow 1.12 fast 0.88}

foreach {layer resistance capacitance} {
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
} {
    foreach {corner spread} $rc_spread {
        set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $spread}] -corner $corner
    }
}

foreach {kind resistance capacitance} {
    -signal 2.07259E-03 1.73072E-04
    -clock  2.48603E-03 1.44812E-04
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
