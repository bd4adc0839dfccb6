Fourth routed pass and its ECO
==============================

Commit 8fce665 was cloned into an empty folder and built with ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` (run ``signoff_fourth``). Against the third pass it takes the north strip's clock taps from the tops of V1 and V2, starts every scan input at a buffer and repairs hold at global route with 0.12 ns of margin. The same build was then taken through the ECO stage and signed off again (run ``signoff_eco``), as the Makefile describes:

::

   cp -r build/signoff/bistre_mcc/parasitics build/eco_parasitics
   make THREADS=8 FINAL_STAGE=eco ECO_PARASITICS=build/eco_parasitics build/flow/eco.odb
   make signoff THREADS=8 FINAL_STAGE=eco ECO_PARASITICS=build/eco_parasitics SIGNOFF_ARGS=--record

The ECO stage's script is that of commit 27088d2. The first sign-off ran with the pending list of 8fce665, which still named the gate-level simulation and the record.

Routed pass
-----------

Synthesis to the GDS took 47 minutes, 32 of them in detailed routing (11 iterations, then antenna rounds of 65 and 25 diodes). The global route read -0.123 ns and sign-off +0.479 ns. Sign-off's misses were all small:

- hold at the fast corner, 0.08 ps on one endpoint, ``beat_data[18]`` to ``u_asc1`` ``A_DIN[18]``
- the slew of ``u_desc0`` ``A_ADDR[8]`` and ``A_ADDR[5]``, 0.610 and 0.602 ns against the macro's 0.595 ns
- ``place13584`` driving 310 fF against 300 fF
- ``clock_trunk_u_correlator_u_gate_3`` driving 9 loads against 8
- clock slew of 172.84 ps at the typical corner on 3 registers at the east end of the strip, ``u_accumulator.sum_q0[2]`` among them, each alone on a tap about 900 um away at the top of V2

The gate-level simulation passed on both netlists and ``runs/signoff.csv`` was written, so those two checks failed only on their stale pending rows.

ECO
---

The ECO read sign-off's parasitics of this database, which it timed at +0.479 ns setup and -0.000 ns hold, as sign-off had. It added 28 clock buffers: a buffer beside each register whose clock driver stood more than 700 um away, and a split for the clock net with 9 loads. Repair then inserted 7 buffers for 7 slew, 3 fanout and 3 capacitance misses and 8 hold buffers for 14 endpoints, found no setup miss and no buffer chain. With the unchanged cells locked, 84 nets were routed again, in 10 iterations, then 2 diodes and one more route, to no violation and no antenna miss.

Sign-off of the ECO
-------------------

The ECO made the design worse, so the views stay those of the routed pass and ``runs/signoff.csv`` holds the routed pass's figures. Sign-off of the ECO's database read:

- clocks passed, so the buffers beside the far strip registers took their slew under 150 ps
- setup failed by 0.184 ns on 2 endpoints in ``u_rotator0`` (``last_y[13]`` to ``low_q[23]``), where the routed pass had +0.479 ns
- the slew of ``u_desc0`` and ``u_desc1`` ``A_BIST_ADDR[7]`` rose to 0.879 ns, and ``place13584`` still drove 311.7 fF
- parasitics failed: 9 of the new clock leaf nets had no or partial parasitics, so they were left unrouted or open, although the router reported no violation

Its LVS check confirmed 9 opens, ``clock_leaf_eco_12_net`` in 2 pieces among them. The run was stopped after LVS, so DRC and the later checks were not run. The clock buffers were added before the incremental global route started, so the router most likely never got guides for their nets. The rotator's setup loss and the new address slews were not traced. The stage needs the clock edits inside the incremental route and a timing report on its own extraction before it can stand on the views' path.

=========================  =================================  =================================
Figure                     Routed pass (signoff_fourth)       ECO (signoff_eco)
=========================  =================================  =================================
Setup, slow                +0.479 ns                          -0.184 ns, 2 endpoints
Hold, fast                 -0.08 ps, 1 endpoint               not read
Clock slew, typical        172.84 ps, 3 pins                  passed
Slew misses, slow          2 pins, worst 0.610 ns             4 pins, worst 0.879 ns
Capacitance misses         1 pin, 310.2 fF                    1 pin, 311.7 fF
Parasitics                 passed                             9 nets without parasitics
=========================  =================================  =================================

The own checks on the routed pass: the scan shift simulation passed through all eight chains (546 to 547 flops and the held-out mode register), the four-state simulation passed, utilization 51.2%. The clock check passed insertion (2.554 ns slow at most) and failed skew (0.675 ns slow, counted from ``u_corr0_0``'s self-test clock pin, which leads on purpose) and clock slew (0.173 ns typical). The floorplan check failed on two clock balance pads, ``clock_pad_424`` and ``clock_pad_425``, legalized into the north strip.
