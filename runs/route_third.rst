Third routed pass, from a clean checkout
========================================

Commit e326575 was cloned into an empty folder and built with ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` (run ``signoff_third``). It has the two-stage multipliers, the mode register held off the scan chains, the outline sized for the routed design and the global-route fixes of the record "Pipelined multipliers, a new outline and the BIST gate-level failure".

Stages
------

The whole run took 62 minutes: 12 to the global route, 29 in detailed routing (11 iterations, then antenna rounds of 59 and 2 diodes), and 21 in the sign-off command, most of it DRC. The second pass's detailed route had taken two and a half hours. Its global route had kept back 15% of Metal2 and this one 45%, and it had 9% more wire.

The global route read -0.478 ns on ``u_rotator0.low_q[24]``, the flow's own extraction of the final database +0.891 ns, and sign-off +0.625 ns.

Sign-off
--------

The verdict was SIGNOFF FAIL with 25 checks passed. Setup is met in every mode and corner. The gate-level simulation passes on both netlists, and ``runs/signoff.csv`` was written. Those two checks failed only because their rows still stood in ``signoff/pending``.

=================================  ============================  ============================
Figure                             Second pass (signoff_second)  This pass (signoff_third)
=================================  ============================  ============================
Setup, slow corner                 -3.062 ns, 122 endpoints      +0.625 ns
Hold, fast corner                  +0.038 ns                     -0.038 ns, 9 endpoints (func, bist)
Hold, scan shift, fast             +0.046 ns                     -0.026 ns, 1 endpoint
Slew misses, slow                  6 pins, worst 2.617 ns        2 pins, ``u_desc0`` ``A_ADDR[6]`` 0.664 ns against 0.595 ns
Capacitance misses                 1 pin, 396 fF                 none
Port buffers                       passed                        7 scan inputs without a buffer
Clock slew, typical                152.85 ps on 7 pins           608.52 ps on 13 pins
Gate-level simulation              final netlist failed BIST     passed
Cells placed, cell area            48,937, 705,121 um2           50,161, 716,984 um2
Wire, vias                         3.29 m, 357,059               3.03 m, 324,259
IR drop, power                     2.58 mV, 54.8 mW              3.37 mV, 55.1 mW
=================================  ============================  ============================

DRC (0 markers), LVS, routing, antennas, the grid, equivalence, crossings, coverage (99.8% of lines, 99.6% of branches) and mutants (29 of 30, 19 of 20) passed.

Causes of the misses
--------------------

- Clock slew: ``u_correlator.previous_sum[94]`` had been placed in the north strip at (2,445.6, 1,542.2) um. Its clock tap stood on the trunk's east end at (2,448.0, 756.0) um, straight below it across ``u_desc0``, and the clock net went round the macro with 0.506 pF and 1,219 ohm in sign-off's extraction. Strip registers now take their taps from the tops of V1 and V2, where the wire runs along the strip.
- Scan-shift hold at ``previous_sum[94]``'s scan input follows from that late clock.
- Functional hold: ``bist_pattern`` to ``u_asc0`` ``A_BIST_DIN[21]`` at the fast corner. The global route had repaired hold with 0.05 ns of margin, which sign-off's wires used up. The margin is now 0.12 ns.
- Port buffers: the scan stitch joined each scan input port straight to the first flop of its chain. Every chain now starts at a buffer beside its pin.
- The two address pins of ``u_desc0`` are held to the macro's own 0.595 ns transition limit. Both nets were under it, with 15% margin, at global route.

The own checks in the same run: the scan shift simulation passed through all eight chains, the four-state simulation passed, the floorplan check passed everything, utilization 50.9%. The clock check passed insertion (2.814 ns slow at most) and failed skew at the slow corner (0.759 ns) and clock slew (0.609 ns at ``previous_sum[94]``).

Not done here: ``make views`` on this build, and an ECO on this database.
