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

Filled in below from ``signoff_eco``.
