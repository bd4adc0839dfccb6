Release 1.0
===========

Release 1.0 builds both revisions from one checkout and signs them off under the same limits. The checkout was a clean clone of 8e37d37 beside a copy of the locked limits, built to revision A's final GDS with ``make final THREADS=8``. Before its sign-off the same checkout was brought to e4067f2, whose only change to A's stages is the ECO script, so ``make -j2 signoff THREADS=8`` ran A's ECO and final stages again from the routed database and then built revision B. The first try passed ``SIGNOFF_ARGS="--record --release"``, which the sign-off command refuses (a release run compares with the record and does not write it), so the two sign-off runs with ``--record`` and the two release runs were started by hand in that checkout once each revision's GDS existed. ``make release`` now does the second part.

Revision A
----------

A's build repeated ``signoff_seventh``'s stages up to the routed database with the same scripts, but not its figures. The first difference is in the clock tree's legalization (``original HPWL 2187728.5 u`` against ``2187728.8 u``), and the routed database's ECO then started from +0.830 ns setup and -0.055 ns hold at the fast corner, against +0.819 and -0.057 ns. Its second round left one hold miss:

::

    before   setup slow   0.830  tns slow     0.000  setup fast   4.349  hold slow  -0.008  hold fast  -0.055  slew 8  capacitance 0  fanout 0
    round 1  setup slow   0.842  tns slow     0.000  setup fast   4.356  hold slow   0.080  hold fast   0.008  slew 0  capacitance 0  fanout 0
    round 2  setup slow   0.819  tns slow     0.000  setup fast   4.352  hold slow   0.068  hold fast  -0.007  slew 0  capacitance 0  fanout 0

The miss is ``beat_data[18]`` into the data input of ``u_asc0``, the path of the earlier hold closure. Round 2 repaired two endpoints at 0.03 ns of margin and routed 32 nets again, and the new wires on that net were lighter than the placement estimate under which it had been repaired. The ECO now runs a third round when the planned rounds leave hold alone short. The same routed database then gave:

::

    round 3  setup slow   0.820  tns slow     0.000  setup fast   4.356  hold slow   0.074  hold fast   0.037  slew 0  capacitance 0  fanout 0

Sign-off with ``--record`` gave SIGNOFF PASS (29 checks passed, the rest not applicable), setup +0.820 ns, hold +0.037 ns, 47,858 cells and 699,649 um2, and the release run ``signoff run --release`` then gave SIGNOFF PASS with its figures within the record (30 checks passed).

Revision B
----------

Revision B's script ran on that final database. The strip held 602 cells, 25 of them diodes, and legalization moved 765 of A's 47,858 standard cells (1.60%). The global route of the 1,010 touched nets had no overflow, the detailed router ended with 0 violations after starting at 9,833, and the antenna repair put in 39, 3 and 1 diodes in three rounds.

The same cone of correlator gates as in ``revision_b_first`` had its cells legalized on both sides of ``u_asc0``, and the ECO started from a larger setup miss. Its first round put ``sg13g2_buf_8`` drivers after the same five gates:

::

    before   setup slow  -7.272  tns slow   -13.644  setup fast   4.356  hold slow   0.073  hold fast   0.035  slew 28  capacitance 10  fanout 0
    round 1  setup slow   0.166  tns slow     0.000  setup fast   4.328  hold slow   0.083  hold fast   0.033  slew 0  capacitance 1  fanout 0
    round 2  setup slow   0.180  tns slow     0.000  setup fast   4.352  hold slow   0.072  hold fast   0.033  slew 0  capacitance 0  fanout 0

Against A's final database, B's final database has 765 moved cells by the project's count (1.60%), none removed, 12 resized and 65 added. Sign-off with ``--record`` gave SIGNOFF PASS (30 checks passed): the frozen comparison kept the logic, the pins but the 18 north pins, the pin order and the clock tree, and counted 732 moved cells, none removed, 12 resized and 13 added. ``signoff run --release`` then gave SIGNOFF PASS with its figures within the record (31 checks passed).

Both revisions
--------------

===============================  ==============  ==============
Figure                           Revision A      Revision B
===============================  ==============  ==============
Setup, slow (ns)                 +0.820          +0.180
Hold, fast (ns)                  +0.037          +0.033
Scan shift hold, fast (ns)       +0.039          +0.042
Clock skew, sign-off (ns)        0.366           0.365
Clock slew (ps)                  66.6            67.9
Own check: insertion, slow (ns)  1.951 to 2.522  1.950 to 2.522
Own check: skew, slow (ns)       0.572           0.573
Cells placed                     47,858          47,923
Cell area (um2)                  699,649         700,269
Utilization                      49.7%           55.3%
Die area (um2)                   4,021,327       3,877,708
Wire (m)                         2.820           2.819
Vias                             318,664         320,951
Static drop (mV)                 1.18            1.26
Power (mW)                       53.2            53.3
Moved cells, sign-off                            732 of 47,858
===============================  ==============  ==============

The own scripts passed on both final databases and netlists in the same ``make signoff``: scan shift through all eight chains, the four-state simulation, the reset run from four random start states, the clock check and the floorplan check (A 49.7%, B 55.3% utilization, no cell or row above B's edge). ``make views`` then wrote the hand-off views of both revisions.

What was not run
----------------

- No second clean build was made to show that A's routed database repeats. Two builds of the same scripts differed from the clock tree on, by a few picoseconds of slack.
- The in-make sign-off runs of both revisions stopped at once on the refused combination of ``--record`` and ``--release``, so ``signoff.result`` in each build folder reads FAIL for the command. The four runs by hand in the same checkout stand in for them.
- The moved-cell count of the project (765) and of sign-off (732) differ by 33. The project counts every start cell but fill whose place or orientation changed, diodes included, and which cells sign-off leaves out was not read. Both are within the 7,181 allowed.
