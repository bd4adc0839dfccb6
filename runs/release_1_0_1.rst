Release 1.0.1
=============

Release 1.0.1 is release 1.0's design built again with two flow fixes: the clock tree splits its fanout in name order (record "Repeatability of revision A's build"), and the timing ECO keeps the diode nets' wires and takes the clock roots' spacing rule off while it routes (record "Detailed routes of the timing ECO"). Both change the databases, so both revisions were built from a clean clone and signed off again. The RTL, the constraints and the sign-off configurations are release 1.0's.

The build
---------

A clean clone of 0d2de9e, beside a copy of the locked limits and with an empty ``build/``, ran ``make -j2 signoff_a signoff_b SIGNOFF_ARGS=--record THREADS=8`` on this machine (15 cores, 47 GB). While revision B's sign-off ran, the checkout was brought to 93620a8, whose changes are in the functional ECO's scripts only, which no stage of release 1.0 reads (make's stamps of those stages did not change). Revision A took 68 minutes from the clean clone to its GDS, revision B 53 minutes from A's final database to its GDS. ``signoff run --release`` then ran on both configurations in the same checkout (runs ``release_1_0_1_a`` and ``release_1_0_1_b``).

A's timing ECO needed one round:

::

    before   setup slow   0.824  tns slow     0.000  setup fast   4.300  hold slow   0.032  hold fast  -0.003  slew 0  capacitance 0  fanout 0
    round 1  setup slow   0.824  tns slow     0.000  setup fast   4.298  hold slow   0.077  hold fast   0.027  slew 0  capacitance 0  fanout 0

Revision B's script placed 598 strip cells (largest displacement from their targets 395.7 um, mean 78.2 um) and moved 756 of A's 47,803 standard cells by the project's count. The antenna repair inserted 11 and then 6 diodes. B's timing ECO, as in release 1.0, started from a setup miss on the correlator gates on both sides of ``u_asc0``:

::

    before   setup slow  -1.558  tns slow    -4.481  setup fast   4.216  hold slow   0.087  hold fast   0.027  slew 28  capacitance 11  fanout 0
    round 1  setup slow   0.248  tns slow     0.000  setup fast   4.216  hold slow   0.081  hold fast   0.032  slew 0  capacitance 1  fanout 0
    round 2  setup slow   0.248  tns slow     0.000  setup fast   4.216  hold slow   0.081  hold fast   0.032  slew 0  capacitance 0  fanout 0

Results
-------

Both configurations gave SIGNOFF PASS with ``--record`` (A: 29 checks passed, B: 30), and the own scripts passed on both final databases and netlists in the same make (scan shift through all eight chains, four-state, reset from four random start states, clock insertion, skew and slew at every corner, floorplan).

The release runs then gave SIGNOFF PASS with their figures within the record (A: 30 checks passed, B: 31).

===============================  ==============  ==============  ==================
Figure                           Revision A      Revision B      Release 1.0 (A, B)
===============================  ==============  ==============  ==================
Setup, slow (ns)                 +0.824          +0.248          +0.820, +0.180
Hold, fast (ns)                  +0.027          +0.032          +0.037, +0.033
Scan shift hold, fast (ns)       +0.048          +0.047          +0.039, +0.042
Scan shift setup, slow (ns)      +11.923         +11.887         +11.928, +11.928
Clock skew, sign-off (ns)        0.363           0.366           0.366, 0.365
Clock slew (ps)                  69.0            74.1            66.6, 67.9
Own check: insertion, slow (ns)  1.959 to 2.524  1.959 to 2.524  1.951 to 2.522
Own check: skew, slow (ns)       0.566           0.565           0.572, 0.573
Cells placed                     47,803          47,887          47,858, 47,923
Cell area (um2)                  698,669         699,353         699,649, 700,269
Utilization (own check)          49.6%           55.2%           49.7%, 55.3%
Wire (m)                         2.823           2.822           2.820, 2.819
Vias                             317,963         320,701         318,664, 320,951
Static drop (mV)                 1.18            1.28            1.18, 1.26
Power (mW)                       53.2            53.2            53.2, 53.3
Moved cells, sign-off                            739 of 47,803   732 of 47,858
===============================  ==============  ==============  ==================

Sign-off's frozen comparison of B against A's final database kept the logic, the pins but the 18 north pins, the pin order and the clock tree, and counted 739 moved cells, none removed, 14 resized and 11 added. Coverage (99.8% of lines, 99.6% of branches) and mutants (29 of 30, 19 of 20 in control) are the RTL's and bench's, unchanged.

What was not run
----------------

- A second build of 0d2de9e was made later and gave the same databases at every stage for both revisions (record "Repeatability of revision A's build", section "Second build of release 1.0.1").
- The figures differ from release 1.0's because the clock tree's splits now come in name order: from the clock tree on, the databases are new ones.
