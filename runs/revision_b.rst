Revision B from A's final database
==================================

Revision B was first built by its script on the final database of ``signoff_seventh`` (run ``revision_b_first``), with ``flow/revision_b.tcl``, ``flow/revision_b_antennas.tcl`` and ``flow/strip_place.tcl`` as in commit 2a2b788, then A's ECO and final stages with ``BUILD`` set to B's folder, and a sign-off run of its configuration with the start database and netlist pointed at that build. Release 1.0 then built both revisions in one ``make signoff`` (record "Release 1.0").

Outline, grid and pins
----------------------

The script cut the core top from 1,580.04 to 1,523.34 um and the die top from 1,587.60 to 1,530.90 um, removed 5,371 supply shapes above the new top rail, shortened the 133 TopMetal1 straps and moved the 18 north pins down at their own x::

    revision B: core top from 1580.04 to 1523.34 um, die top from 1587.60 to 1530.90 um
    revision B: 600 cells in the strip, 23 of them antenna diodes
    revision B: 18 north pins moved down
    revision B: 5371 supply shapes removed, 133 straps shortened to the new edge
    [INFO PSM-0040] All shapes on net VSS are connected.

Placement of the strip's cells
------------------------------

Quadratic placement solved the 600 cells' system in 47 conjugate-gradient iterations for each axis, and Abacus legalization placed every cell in 1.4 s. The targets of cells that join logic on both sides of a north bank lie over the bank, so the largest legalization distance was 396 um (a gate of the correlator, put in V2). The diodes follow the cell that they protected.

==========================  ===========  ===========
Part                        Revision A   Revision B
==========================  ===========  ===========
V1 north of the channel     20.5%        25.6%
V2 north of the channel     11.3%        20.7%
ch3                         22.6%        26.8%
==========================  ===========  ===========

The legalization moved 756 of A's 47,878 standard cells (1.58%): the 600 strip cells and 156 neighbours, 50 of them by one site. The global route of the 999 touched nets had no overflow (248,529 um of wire), and the detailed router ended with 0 violations after starting at 9,416.

The first try removed the strip's 23 diodes instead of moving them, and ``repair_antennas`` then crashed with signal 11 in ``setDiodeLoc`` in two sessions. It names new diodes ``ANTENNA_<count>``, and the removed diodes had left names in use past the count, so ``dbInst::create`` returned nothing. The diodes are now kept and legalized next to the cell whose pin they protected. The antenna repair still runs in a session of its own. It put in 48 diodes for 34 nets and 1 more in its second round.

ECO and final figures
---------------------

The moved cells' nets were up to several hundred microns longer, and A's ECO stage found a setup miss of 3.6 ns on the correlator's ``corr_wr_data[95]``, with 0.35 to 0.40 pF on three nets of the path. Its first round put ``sg13g2_buf_8`` drivers after five gates and resized 22 cells, and its second round closed setup:

::

    before   setup slow  -3.615  tns slow    -5.974  setup fast   4.304  hold slow   0.115  hold fast   0.022  slew 23  capacitance 11  fanout 0
    round 1  setup slow  -0.035  tns slow    -0.038  setup fast   4.304  hold slow   0.114  hold fast   0.028  slew 0  capacitance 0  fanout 0
    round 2  setup slow   0.447  tns slow     0.000  setup fast   4.304  hold slow   0.113  hold fast   0.019  slew 0  capacitance 0  fanout 0

Against A's final database, the final B database has 781 moved cells (1.63%), none removed, 13 resized and 71 added (``flow/moved_cells.tcl``).

A sign-off run of B's configuration on this build (start database and netlist pointed at ``signoff_seventh``'s build, and named ``bistre_mcc_b_dev``) passed 30 checks and failed only ``record``, since ``runs/signoff.csv`` had no row under that name:

=========================  ===================  ==================
Figure                     A (signoff_seventh)  Revision B
=========================  ===================  ==================
Setup, slow (ns)           +0.823               +0.447
Hold, fast (ns)            +0.021               +0.019
Clock slew (ps)            68.0                 74.1
Clock skew, sign-off (ns)  0.371                0.374
Cells placed               47,878               47,949
Cell area (um2)            699,366              700,064
Wire (m)                   2.815                2.821
Static drop (mV)           1.18                 1.25
Moved cells (sign-off)     n/a                  752 of 47,878
=========================  ===================  ==================

The frozen comparison kept the logic, the pins (18 north pins excepted), the pin order and the clock tree, and counted 752 moved, 0 removed, 13 resized and 17 added cells, against 781 moved and 71 added by the project's own count, which also counts the moved diodes and every new cell. DRC, LVS, antennas, the drop at 660 and 670 feed points, gate-level simulation and the goals passed. The project's own scripts passed on the same database and netlist: scan shift through all eight chains, the four-state and reset simulations, the clock check (2.524 ns largest insertion and 0.572 ns skew at the slow corner, 74 ps clock slew) and the floorplan check with B's outline (55.3% utilization, no cell or row above the new edge).

What went unchecked
-------------------

- The quadratic targets clump where cells share anchors on both sides of a macro, and Abacus then puts those cells at the macro's nearest row. No spreading step was tried.
- Tie cells are placed with their loads and not shared again.
- The legalizer keeps the order of the cells in a row, so a new cell inside a run of abutting cells pushes them.
