# Settings of the functional ECO on revision B's database (sourced by flow/functional_eco.tcl; a value set
# in the environment stands).
# B has no strip above u_asc0, so V1 above the central channel also carries the correlator nets that A's strip
# carried. One window there overflowed B's global route by 6,447, one below the central channel by 5,935,
# and with the smaller reserves below by 1,369 and 1,066. Two windows, one on each side of the central
# channel, with these reserves, overflowed by 0. They lie mostly over macros, and the global placer reads no
# fixed area inside them, so the legalizer takes 1,295 of the 1,302 cells that it packs there into the
# nearest gaps of the channel's rows. That placement read -4.370 ns on the global route's estimate, against
# -19.038 ns for the patch packed around its targets' centre and -7.617 ns on the placement estimate for
# each cell legalized from its own target (record "Release 1.1 ECO").
# The smaller reserves that the windows in V1 needed (Metal2 0.15, Metal3 0.1, none above) left B's detailed
# route at 132 violations in the estimator's rows after 240 minutes, and on A they left 2 violations after 42
# iterations where the stage's own reserves routed the same placement clean in 10. With the patch in the
# channel's gaps, the stage's reserves overflow B's global route by 0 (-4.752 ns on its estimate) and the
# flow's by 705, so B takes the stage's.
foreach {name value} {
    ECO_WINDOWS 2
    ECO_WINDOW_SKIP {550 960}
} {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}
