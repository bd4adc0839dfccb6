# Settings of the functional ECO on revision B's database (sourced by flow/functional_eco.tcl; a value set
# in the environment stands).
# B has no strip above u_asc0, so V1 above the central channel also carries the correlator nets that A's strip
# carried. One window there overflowed B's global route by 6,447, one below the central channel by 5,935,
# and with the smaller reserves below by 1,369 and 1,066. Two windows, one on each side of the central
# channel, with these reserves, overflowed by 0 (record "Release 1.1 ECO").
foreach {name value} {
    ECO_WINDOWS 2
    ECO_WINDOW_SKIP {550 960}
    ECO_ROUTE_ADJUST {Metal2 0.15 Metal3 0.1 Metal4 0 Metal5 0}
} {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}
