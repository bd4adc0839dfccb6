Second routed pass, from a clean checkout
=========================================

Commit aae40ba was cloned into an empty folder and built with ``make signoff THREADS=8``, which ran every stage from synthesis to the GDS, then the sign-off command and the project's own checks on the final files (run ``signoff_second``). This commit has the fitted wire capacitance, the correlator's and rotators' new register stages and the fanout splits, and it still buffered nets longer than 500 um, which the next commit takes out again (record "Wire capacitance and the two new register stages").

.. image:: layout_second.png

Stages
------

Synthesis to global route took 17 minutes. The global route had no overflow (``groute_final``, -3.104 ns). The detailed route took two and a half hours: 25 iterations to reach no violation, against 8 in the first pass, because the long-net buffering had added 10% of wire, and then three antenna rounds of 89, 3 and 1 diodes, each with another detailed route. The final stage and the GDS took two minutes.

The flow's own extraction of the final database, with the platform's rules, read:

::

   slow   setup   -2.208 ns   tns    -28.401 ns   hold    0.096 ns
   fast   setup    4.037 ns   tns      0.000 ns   hold    0.036 ns

Sign-off
--------

The command's verdict was SIGNOFF FAIL, with 25 checks passed. DRC (0 markers, main rules, no density), LVS, routing (0 violations, 3.29 m of wire, 357,059 vias), antennas, the grid, IR (2.58 mV, 0.22%), power (54.8 mW), equivalence, crossings, placement, bench, coverage and mutants passed. Slack and electrical stayed open with smaller figures than the first pass. Three checks failed that had passed before or were new: clocks (slew), gatesim (the final netlist in BIST mode) and record (``runs/signoff.csv`` still holds the first pass's figures).

=================================  ===========================  ===========================
Figure                             First pass (signoff_route)   This pass (signoff_second)
=================================  ===========================  ===========================
Setup, func and bist, slow         -4.187 ns, 153 endpoints     -3.062 ns, 122 endpoints
Setup TNS                          -189.7 ns                    -67.7 ns
Hold, func, fast                   +0.010 ns                    +0.038 ns
Slew misses, slow                  127 pins, worst 3.97 ns      6 pins, worst 2.617 ns
Capacitance misses, slow           66 pins, worst 454 fF        1 pin, 396 fF
Clock slew                         146 ps                       152.85 ps (typical corner)
=================================  ===========================  ===========================

The worst setup path now runs from the correlator's select register ``asc_i1`` through a multiplier to ``product_qi1``. The single capacitance miss is the read register ``corr_data0[34]``, which drives 396 fF across the correlator. The clock slew miss is on 7 of 4,025 clock pins, at ``u_correlator.product_ii1[6]``, under the correlator's leaf trees after their fanout splits.

The gate-level simulation of the final netlist fails three of its bench tests, ``bist`` and two ``bist_fault`` cases, at every draw: the SRAM model's assertion "enable high at an edge next to a change of A_BIST_EN to 0" fires at ``u_asc0`` after the self-test ends. The same tests pass on the RTL and on the synthesized netlist, and they passed on the first pass's final netlist. The equivalence check passes on this final netlist with scan off. The failure comes when the block leaves BIST mode, about 651 us into the run, after ``bist_done`` has risen with ``bist_fail`` low. The cause has not been found. It stands in ``signoff/pending`` until it is.

The project's own checks on the final files: the scan shift simulation and the four-state simulation pass, the clock check passes insertion (2.437 ns slow) and skew (0.521 ns slow, 0.303 ns typical) but reads 0.153 ns of clock slew at the typical corner against 0.150 ns, and the floorplan check reads 58.3% utilization against 47% to 53%. No clock buffer stands in the north strip.

Not run here: ``make views`` in this build. The view script ran by hand on a copy of this final database and wrote the abstract, the six timing models and the three SDC files.
