source $platform/setRC.tcl

# WIRE CAPACITANCE
# Fitted to the sign-off extraction of the first routed database at the slow corner (runs/wire_rc.rst).
# The platform's values put Metal5 at 0.086 fF/um where the routed nets have 0.209, so global route
# estimated long nets up to 40% light and setup lost 3 to 4 ns from there to the extracted route.
# Resistance stays the platform's. The fast corner takes the extraction's ratio of 0.88 to 1.12.
set wire_resistance {Metal1 8.54576E-03 Metal2 2.53519E-03 Metal3 1.54329E-03 Metal4 6.31424E-04 Metal5 6.84051E-04}
set wire_capacitance {Metal1 2.31E-04 Metal2 1.86E-04 Metal3 1.94E-04 Metal4 2.22E-04 Metal5 2.09E-04}
set corner_scale [dict create slow 1.0 fast [expr {0.88 / 1.12}]]

foreach corner {slow fast} {
    set scale [dict get $corner_scale $corner]
    foreach {layer capacitance} $wire_capacitance {
        set_layer_rc -layer $layer -corner $corner -resistance [dict get $wire_resistance $layer] \
            -capacitance [expr {$capacitance * $scale}]
    }

    # Placement estimates take the routed mix of layers.
    set_wire_rc -signal -corner $corner -resistance 2.07259E-03 -capacitance [expr {2.01E-04 * $scale}]
}
