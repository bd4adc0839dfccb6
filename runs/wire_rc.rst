Wire capacitance and the two new register stages
================================================

The first routed pass (``route_chan``, record "First routed pass of revision A") read -0.208 ns of setup at global route and -4.187 ns at sign-off. A prediction that far off makes global route useless as the point where runs are judged, so we measured where the estimate went wrong before changing the design.

Wire capacitance
----------------

We took one net in eight (2,654 signal nets) from the routed database and compared the wire capacitance of each in the global-route estimate with sign-off's extraction at the slow corner. Short nets read heavy in the estimate and long ones light:

=========================  =====  =====================
Global-route estimate      Nets   Sign-off / estimate
=========================  =====  =====================
under 5 fF                 1,018  0.74
5 to 20 fF                 580    0.93
20 to 50 fF                122    1.17
50 to 100 fF               39     1.50
over 100 fF                19     1.41
=========================  =====  =====================

A least-squares fit of sign-off's capacitance to each net's routed length per layer (from the final DEF) gives the capacitance per micron that the routed nets really have. The platform's values are close on Metal2 and Metal3 but put Metal5 at less than half, and Metal5 carries most of the long nets:

=======  ==================  ============  =========
Layer    Platform (fF/um)    Fit (fF/um)   Ratio
=======  ==================  ============  =========
Metal1   (none)              0.231
Metal2   0.169               0.186         1.10
Metal3   0.183               0.194         1.06
Metal4   0.166               0.222         1.34
Metal5   0.086               0.209         2.44
=======  ==================  ============  =========

The fit's residual is 13% of the total, with no bias by net size. ``flow/wire_rc.tcl`` now sets these values for the slow corner, scaled by 0.88/1.12 for the fast corner as sign-off's extraction is, and the length-weighted mean of 0.201 fF/um for placement estimates. Resistance stays the platform's.

With the fitted values the same flow (run ``groute_rc``, commit 161eeb2) read -6.006 ns at global route, TNS -82.2 ns, on the same correlator paths. The estimate now agrees with sign-off's figure for the old database, so from here global route is where runs are judged, and the repair at placement, after the tree and at global route sees the real loads.

Correlator accumulation
-----------------------

The worst path ran from the product registers through both rounding adds and the accumulation into ``corr_wr_data``, some 45 gates, and its cells were spread over 1,300 um, the north strip included. Placement repair with the fitted wires could only bring it from -5.97 ns to -2.74 ns.

We first tried to hold the correlator's registers and their input cones (6,149 cells) to a band across the west end of the central channel with a placement region. Global placement reported a negative utilization for the region (``[INFO GPL-0019] Utilization: -52.561 %``, its fixed area counted at 357,792 um2 in a band of 167,372 um2), its overflow stayed at 1.87 for 4,000 iterations, and legalization then could not place a correlator register (``DPL-0017``). The attempt was dropped.

The RTL change gives the rounded terms a register stage of their own (``term_*`` in ``mcc_correlator``), so the product stage ends at the rounded terms and the accumulation is one 24-bit add. The read-modify-write now writes one cycle later, and the same address still recurs only 256 beats later. The pair-0 bypass moves with it. The bench passed all fifteen items, coverage and mutants as before, and the zone latency stayed at 32 cycles.

With that change (run ``groute_corr``) global route read -1.433 ns, TNS -10.1 ns, and every miss was now in the first rotator's gain correction: weak XOR gates driving 80 to 90 fF and a chain of six repair buffers on the path of ``rotated_q0``.

Rotator gain
------------

The gain correction multiplies the last CORDIC stage by a 17-bit constant in one cycle. It is now split into two register stages: the products by the gain's upper eight bits and by its lower nine bits are registered, and the next stage adds them with the rounding constant. The sum is exactly the full product, so the output is unchanged. The rotator is nine stages deep, and the drain's valid pipeline follows it. The bench passed, and the zone latency went from 32 to 33 cycles against the limit of 53.

Fanout
------

Sign-off counted 40 pins over the Liberty's fanout limit of 8. Twelve were leaf-tree roots of the clock tree builder, which drive 16 buffers, and most of the rest were data nets that antenna diodes had taken past the limit (``corr_data0[19]`` had 13 loads, 9 of them diodes). The clock stage now splits tree nets over the limit (16 splits), and the global-route stage splits data nets over the limit after repair and again after the diodes are placed (``flow/fanout.tcl``). The constraints already set the limit, so repair held to it, and the misses came from cells added after repair. In the run with the placement region, which also set the limit a second time in the timing session, placement repair inserted 48,809 buffers (+37% area). We dropped both and did not isolate the cause.

Long nets and placement weights
-------------------------------

With both stages split (run ``groute_rot``) global route read -2.272 ns, now on the correlator's multipliers between the select and product registers. Their cells were spread over 1 to 2 mm, with nets of up to 0.36 pF, and one net of 1.8 mm took 1.4 ns of wire delay. Repair now buffers nets longer than 500 um, and hold is repaired after the last fanout split. That run (``groute_final``, commit aae40ba) read -1.659 ns after repair and -3.104 ns once the changed nets were routed again, on the same multiplier paths, with 0.46 ns of negative skew between their registers.

The same flow without the long-net buffering (run ``groute_nowire``) read -2.310 ns, TNS -15.9 ns, with 39,000 um2 and 1,818 cells less, so the buffering was taken out again. Hold repair stays after the last split.

Giving the critical nets up to five times the weight in global placement, at five points of the run, brought setup after the tree to -0.032 ns, but the first global route then overflowed by 795 (run ``place_weights``), so it was dropped.

Results
-------

=============  =======  ============  =========  =========  =============  ========  ========================
Run            Commit   Stage         WNS (ns)   TNS (ns)   Hold WNS (ns)  Overflow  Cell area (um2) / cells
=============  =======  ============  =========  =========  =============  ========  ========================
groute_chan    30d89ec  global route  -0.208     -0.50      not judged     0         636,938 / 45,706
groute_rc      161eeb2  global route  -6.006     -82.2      +0.041 (fast)  0         647,068 / 46,318
groute_corr    da76be6  global route  -1.433     -10.1      +0.031 (fast)  0         647,538 / 45,859
groute_rot     140f63b  global route  -2.272     -13.4      -0.047 (fast)  0         665,778 / 47,056
groute_final   aae40ba  global route  -3.104     -51.3      +0.039 (fast)  0         704,615 / 48,844
place_weights  aae40ba  global route  not run    not run    not run        795       not kept
groute_nowire  aae40ba  global route  -2.310     -15.9      +0.026 (fast)  0         665,604 / 47,026
=============  =======  ============  =========  =========  =============  ========  ========================

``groute_corr`` and ``groute_rot`` also had the clock tree's fanout splits of commit aae40ba, and ``groute_rot`` its data-net splits, without the long-net buffering. ``place_weights`` is ``groute_final`` with the stronger placement weights, and ``groute_nowire`` is ``groute_final`` without the long-net buffering.

Not checked here: the fitted capacitance was measured on the old placement only, and the resistance was not fitted.
