Integration notes
=================

Bistre-MCC is delivered as a hard block, ``bistre_mcc``, in two revisions with the same netlist, pins and clock tree. Revision A is the full outline. Revision B gives up a 56.7 um strip at the north edge and is built from A's final database. For each revision ``make views`` writes the GDS, a LEF abstract, Liberty timing models for each mode at the slow and fast corners, the final netlist, the SPEF of each corner and the SDC of each mode, into ``build/flow/views`` (A) and ``build/flow_b/views`` (B). B's folder also holds the list of its moved cells against A.

Outline
-------

=========================  ======================  ======================
Figure                     Revision A              Revision B
=========================  ======================  ======================
Die (um)                   2,532.96 x 1,587.60     2,532.96 x 1,530.90
Core (um)                  2,513.76 x 1,572.48     2,513.76 x 1,515.78
Standard cells             47,858                  47,923
Utilization                49.7%                   55.3%
=========================  ======================  ======================

The core sits 9.60 um inside the die on the west and east and 7.56 um on the south and north. The die's lower left corner is the origin of every position below. The macros, the south, west and east pins and everything below y = 1,523.34 um that the strip's cells and their nets did not touch are the same in both revisions.

Pins
----

Signal pins are 0.2 um wide and 0.72 um deep, on Metal3 for the west and east edges and on Metal2 for the south and north edges. Buses run in index order, from south to north on the side edges and from west to east on the others. Positions are pin centres.

============================  =====  ======  ===============================  ==========
Pins                          Edge   Layer   Position (um)                    Pitch (um)
============================  =====  ======  ===============================  ==========
``bf_data[0]`` to ``[63]``    west   Metal3  x 0.36, y 543.06 to 934.92       about 6.2
``bf_tag[0]`` to ``[5]``      west   Metal3  x 0.36, y 941.22 to 972.30       about 6.2
``bf_valid``, ``bf_ready``    west   Metal3  x 0.36, y 978.60 and 984.90
``fp_data[0]`` to ``[31]``    east   Metal3  x 2,532.60, y 647.64 to 855.54   about 6.7
``fp_tag[0]``, ``[1]``        east   Metal3  x 2,532.60, y 862.26 and 868.98
``fp_valid``, ``fp_ready``    east   Metal3  x 2,532.60, y 875.70 and 882.42
``clk``                       south  Metal2  x 1,681.44, y 0.36
``rst_n``                     south  Metal2  x 1,692.00
``bist_en``                   south  Metal2  x 1,702.56
``bist_done``, ``bist_fail``  south  Metal2  x 1,712.64 and 1,723.20
``scan_mode``, ``scan_en``    north  Metal2  x 730.08 and 744.96
``scan_in[0]`` to ``[7]``     north  Metal2  x 759.84 to 864.48               about 14.9
``scan_out[0]`` to ``[7]``    north  Metal2  x 1,679.52 to 1,725.12           about 6.5
============================  =====  ======  ===============================  ==========

The north pins sit at y 1,587.24 um in revision A and at y 1,530.54 um in revision B, at the same x.

Clock
-----

The clock enters at ``clk`` on the south edge. The insertion delay from ``clk`` to the block's sinks, SRAM clock pins included, is given below for the neighbours' balancing. The figures are the project's own clock check on each final database of release 1.0.2, extracted as sign-off extracts it, counting every sink (runs ``antenna2_a`` and ``antenna2_b``).

=========  =========================  =========================
Corner     Revision A (ns)            Revision B (ns)
=========  =========================  =========================
slow       2.032 to 2.551             2.050 to 2.551
typical    1.314 to 1.606             1.335 to 1.607
fast       0.910 to 1.081             0.923 to 1.081
=========  =========================  =========================

The smallest insertion is at the SRAM clock pins, which the tree clocks about 0.3 ns ahead of the registers that drive them. The port registers sit near the mean arrival, and the port budgets count from it. Skew within the block is 0.519 ns (A) and 0.501 ns (B) at the slow corner by the own check, against the 0.6 ns limit.

Power
-----

The supply pins ``VDD`` and ``VSS`` are TopMetal1 straps running north to south, 2.2 um wide at a pitch of 37.8 um per net, 66 for ``VDD`` and 67 for ``VSS``. In revision B they end 0.22 um (``VSS``) and 0.63 um (``VDD``) above the new core edge. The chip feeds them where its own TopMetal2 straps cross them. The block draws nothing on TopMetal2, which stays free for the chip.

The drop analysis assumes that the chip's TopMetal2 straps run east to west over the block, one ``VDD`` and one ``VSS`` strap every 151.2 um, with the ``VSS`` strap half a pitch above the ``VDD`` strap, and that each crossing with a TopMetal1 strap of the same net is a via array that holds the supply. Both revisions keep ten crossings per strap, 660 for ``VDD`` and 670 for ``VSS``, written by ``make feed_points`` and ``make feed_points_b``. A chip grid with a wider pitch must be checked again with its own crossings.

The chip's drop limit is shared between the levels, since their drops add. The block's share is 36 mV (3% of 1.2 V) per rail at those crossings, and sign-off measured 1.18 mV (A) and 1.28 mV (B) in release 1.0.2, at the workload's power of 53.3 mW in both. The chip's grid down to the crossings takes the rest.

Timing models
-------------

- The Liberty models are written one corner per session from the block's own extraction of the routed wires, with the kit's pattern rules, which hold one process corner. Sign-off scales that extraction by 1.12 at the slow corner and 0.88 at the fast one, and the models and the SPEF do the same, since both come from the flow's extraction made as sign-off makes it.
- The SRAM timing comes from the kit's Liberty views at each corner. Nothing rests on an abstract or a typical-only view.
- The models are written without the SDC's driving cells, so the top's own drivers time the block's pins. The views of release 1.0 and 1.0.1 were written with them and counted the ``sg13g2_buf_4`` driver on ``clk`` into every arc (clock to ``fp_data`` 53 ps longer at the slow corner on release 1.0.1's A). The SDC of each mode keeps its driving cells.
- The LEF abstract is written by OpenROAD from the final database, with every used layer blocked over the block.

Reset and modes
---------------

The clock must run during reset. ``rst_n`` may change at any time, and it must stay low for at least four clock cycles. ``bist_en`` selects the memory self-test and is taken only during reset, so it must be steady for the whole pulse and for two cycles after ``rst_n`` rises. The block leaves reset four edges after it samples ``rst_n`` high, and the first beat can be taken at the fifth. A reset of this block alone drops the zone in progress and every queued pixel, and the frame packer must discard the unfinished zone when the next first-pixel tag arrives.

Scan uses eight chains with ``scan_mode`` held high for the whole test and ``scan_en`` high for shift, at up to 25 MHz. Both revisions have the same chains in the same order.

Release 1.1
-----------

Release 1.1 changes the phase estimate of both revisions (interface note, "Phase estimate") by a functional ECO on each release 1.0 final database. Its sign-off configurations keep the pins, their order, the outline and the clock tree of release 1.0, so the pin table and the outline above hold unchanged, and a neighbour's placement of the block stays as it was. The clock tree keeps its cells, connections and wires, but the new signal wires beside it add coupling. On A's routed ECO database before the timing ECO, the own clock check, which then extracted at nominal capacitance, read 1.975 to 2.590 ns at the slow corner, against 1.959 to 2.524 ns for release 1.0.1's database at that extraction (run records "Release 1.1 ECO" and "Clock check at sign-off's parasitics"). Release 1.1's insertion delays will come from its own clock check on the final databases. The patch adds no register, so the scan chains keep their length and order. ``make views_eco`` writes the same set of views for both ECO databases into ``build/flow_eco1/views`` and ``build/flow_b_eco1/views``, each with its list of cells moved against its release 1.0 start.

The new logic lies inside the phase estimator, whose paths start and end at its own registers, so the timing arcs of the ports are not expected to change beyond the repair's effect on shared nets. The insertion delay and the timing models of release 1.1 are not given here yet, because its final databases have not been signed off. They come from the project's clock check and ``make views_eco`` on those databases.
