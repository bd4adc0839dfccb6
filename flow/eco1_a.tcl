# Settings of the functional ECO on revision A's database (sourced by flow/functional_eco.tcl; a value set
# in the environment stands).
# A's window lies in V1, the only passage from the central channel to ch3 below Metal5, and the global route
# sent the patch's nets and the correlator's links around the column: -27.658 ns on the global route's
# estimate. In the channel's gaps the patch reads -9.539 ns there, legalized from the cells' own targets,
# and -9.398 ns shared out among bins below 92% of their row area first. Its detailed route started from
# 30,691 and 14,734 violations that way, against 33,021 and 17,327 (record "Release 1.1 ECO"). The bins also
# keep below 0.30 signal pins per um2, under the 0.325 of release 1.0's densest bin. Kept out of bins whose
# release wires take over 36% of the Metal2 and Metal3 tracks as well (ECO_WIRE_CAP 0.36), the clustered
# cells went up to 280 um from their targets, and repair's 649 buffers and 754 resized cells then found no
# room: legalization failed on 20 of them (DPL-0036).
foreach {name value} {
    ECO_REGION spread
    ECO_PIN_CAP 0.30
} {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}
