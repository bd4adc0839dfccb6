Clock check at sign-off's parasitics
====================================

The own clock check is the only check of insertion delay and skew over every sink, SRAM clock pins included, because sign-off's clocks check holds only the port registers to the mean arrival. Until commit ed2b649 it extracted a routed database with the platform's pattern rules at nominal capacitance and without cut resistances, at every corner. Sign-off, the flow's own extraction and the final stage's SPEF files set the cut resistances and scale capacitance by 1.12 at the slow corner and 0.88 at the fast one. So the check's figures came from lighter wires than the timing models and SPEF handed off beside them.

Change
------

The check now extracts a routed database with the flow's extraction (``flow/extract.tcl``, in an OpenROAD session of its own), which is the one that the flow and the final views use, and scales the capacitance for the corner from the flow's settings. The typical corner, which only the check loads, keeps the nominal value. The nominal SPEF is kept in the check's build folder with the database's SHA-256, so the other corners and the failing runs of ``make check_clock`` reuse it. A kept SPEF in another capacitance unit stops the check, and it was seen to fail so (a copy with ``*C_UNIT 1 FF`` gave ``FAIL clock slow: no parasitics for ...final.odb: ...nominal.spef has no capacitance unit of 1 PF``). No other own check extracts.

Runs
----

Both revisions of release 1.0.1 were built again from a clean worktree of ea084cc by ``make revision_b THREADS=8`` (runs ``rebuild_101_a`` and ``rebuild_101_b``). The check of ea084cc read them exactly as release 1.0.1's records give (run ``clk_nominal_101``), so the databases are release 1.0.1's. The check of ed2b649 then ran on the same databases (run ``clk_signoff_101``), by ``make check_clock`` and again inside ``make signoff_a`` and ``make signoff_b``:

::

    clock slow: /var/cache/s16/build/flow/final.odb, parasitics extracted from 47665 routed nets as sign-off extracts them, capacitance scaled by 1.12
    clock slow: smallest insertion 2.013 ns at u_corr0_0.u_macro/A_BIST_CLK
    clock slow: largest insertion 2.557 ns at u_correlator.operand_desc[21]$_DFF_P_/CLK
    PASS clock slow skew: 0.543 ns, limit 0.600 ns

=========  ========  ===============================  ===============================
Revision   Corner    Nominal extraction (ns)          Sign-off's extraction (ns)
=========  ========  ===============================  ===============================
A          slow      1.959 to 2.524, skew 0.566       2.013 to 2.557, skew 0.543
A          typical   1.305 to 1.624, skew 0.319       1.305 to 1.624, skew 0.319
A          fast      0.939 to 1.140, skew 0.202       0.906 to 1.097, skew 0.191
B          slow      1.959 to 2.524, skew 0.565       2.014 to 2.558, skew 0.545
B          typical   1.305 to 1.623, skew 0.318       1.305 to 1.623, skew 0.318
B          fast      0.939 to 1.137, skew 0.198       0.906 to 1.094, skew 0.187
=========  ========  ===============================  ===============================

The largest clock-pin slew at the typical corner, which the limit of 150 ps holds, stays 69 ps (A) and 74 ps (B). At the slow corner it rises from 98 to 106 ps (A) and from 99 to 107 ps (B).

Diagnosis
---------

The typical corner reads the same with both extractions, so the cut resistances change no clock arrival at the nanosecond's third decimal, and the difference is the capacitance scale alone. At the slow corner the heavier wires delay every sink, and the earliest sinks most: the correlation macros' BIST clock pins hang off long trunk branches to the die's west edge, and they moved 54 ps later (55 on B) where the latest registers moved 33 ps (34 on B). So the skew falls by 23 ps on A and 20 ps on B, and both revisions keep 55 to 57 ps of it to the 0.6 ns limit. Insertion stays 442 ps inside the 3.0 ns limit. No repair of the tree was needed.

Earlier records give clock figures from the nominal extraction. They stand as what those runs measured.

Sign-off and views on the same databases
----------------------------------------

``make signoff_a signoff_b SIGNOFF_ARGS=--record THREADS=6`` of ed2b649 then ran on those databases (runs ``rebuild_101_a`` and ``rebuild_101_b``). Both gave SIGNOFF PASS, and every figure that they wrote to ``runs/signoff.csv`` equals release 1.0.1's, so the file did not change. The own checks passed on both, the new clock check among them (the clock check took 92 s on A).

``make release THREADS=6`` of c06e8aa, which now runs release 1.0.1's two configurations alone, then gave SIGNOFF PASS in the release run of each (run ``release_101_make``; A: 30 checks passed, 17 of 17 figures equal to the record; B: 31 passed, 18 of 18).

``make views`` of ed2b649 now builds revisions A and B alone, and it wrote both revisions' views from those databases (run ``views_101``), each timing model in a session of its own corner. ``clk`` to ``fp_valid`` in the functional model reads 3.072 to 4.400 ns over its load table at the slow corner and 1.297 to 1.840 ns at the fast one. B's list of moved cells, its final database against A's, counts 769 of 47,803 standard cells moved (1.61%), none removed, 14 resized and 84 added, where sign-off's frozen comparison counts 739 moved and the strip's placement 756 (record "Release 1.0.1"). The view's list counts every cell of A's final database that B holds at another place or orientation, the diodes and the cells that B's antenna repair and timing ECO moved after the strip's placement included.

Not run
-------

Release 1.1's ECO databases were not checked again, since none has been built on this machine.
