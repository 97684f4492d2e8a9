# Sign-off extracts the slow corner with 1.12 times the kit's capacitance and the fast corner with 0.88 times,
# and takes 20 ohm for each cut of Via1 to Via4, where the platform's figures have 2. The flow's estimates
# use the same figures, so that every repair aims at the slack that sign-off will find.
source $::env(PLATFORM_DIR)/setRC.tcl

set layers {
    Metal1 8.54576E-03 1e-10
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
}
foreach {corner scale} {slow 1.12 fast 0.88} {
    foreach {layer resistance capacitance} $layers {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance \
            -capacitance [expr {$capacitance * $scale}]
    }
    set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
    set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
    foreach via {Via1 Via2 Via3 Via4} {
        set_layer_rc -corner $corner -via $via -resistance 2.0E-2
    }
    set_layer_rc -corner $corner -via TopVia1 -resistance 4.0E-3
    set_layer_rc -corner $corner -via TopVia2 -resistance 2.2E-3
}
