# Settings of the functional ECO on revision A's database (sourced by flow/functional_eco.tcl; a value set
# in the environment stands).
# One window above the central channel sat in V1's passage to ch3, and the global route sent 107 correlator
# nets of release 1.0 and 46 of the patch's around it through V2 and the strip (record "Release 1.1 ECO").
# A window on each side of the channel halves the wires through each end of V1, and the long nets that
# remain between the windows are repaired on the global route.
foreach {name value} {
    ECO_WINDOWS 2
    ECO_WINDOW_SKIP {640 880}
    ECO_WINDOW_SIDES {above below}
    ECO_ROUTE_REPAIR 1
} {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}
