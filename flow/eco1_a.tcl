# Settings of the functional ECO on revision A's database (sourced by flow/functional_eco.tcl; a value set
# in the environment stands).
# A's window lies in V1, the only passage from the central channel to ch3 below Metal5, and the global route
# sent the patch's nets and the correlator's links around the column: -27.658 ns on the global route's
# estimate. Legalized from their targets in the channel's gaps, the patch's cells read -9.539 ns there, with
# 423,603 gcell tracks of demand against 496,777 (record "Release 1.1 ECO").
foreach {name value} {
    ECO_REGION targets
} {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}
