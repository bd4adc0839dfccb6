Repeatability of revision A's build
===================================

A clean build of 63fab9b by ``make -j2 signoff THREADS=8`` signed both revisions off, but with other figures than release 1.0's: setup +0.686 ns against +0.820 ns, clock slew 75.0 ps against 66.6 ps and 47,777 placed cells against 47,858. Its clock tree's second legalization reported ``original HPWL 2187724.0 u``, where the release build had ``2187728.8 u``. A functional ECO is a script on the released database, so that database must come out the same from every build.

What was compared
-----------------

We built 63fab9b again on this machine from a clean clone (run ``repeat_a``), ``make route THREADS=8`` and then ``make eco``, and compared each stage with the release build, whose stages up to the routed database ran the same scripts (their stamp files, which hold the hash of every input, are equal). A database was compared by its bytes, and where the bytes differed, by its DEF and its route guides written as text.

=============  ===================================  ==========================================
Stage          Release build against repeat_a       Note
=============  ===================================  ==========================================
synthesis      equal                                ``synth.v``
floorplan      equal
power grid     equal
placement      equal                                global and detailed
scan           equal                                database and chain list
clock tree     equal                                ``original HPWL 2187728.8 u`` in both
global route   bytes differ, DEF and guides equal
routing        equal
timing ECO     equal                                the same three rounds, the same ``eco.odb``
=============  ===================================  ==========================================

So at a fixed thread count every tool step repeated exactly, and the clean build of the issue must have taken another path inside the clock tree stage.

Cause
-----

``split_fanout`` in ``flow/clock_trunk.tcl``, which splits a clock net over the fanout limit of 8, took its nets in the order of ``lsort -unique`` of the nets themselves. A net is a Tcl object handle such as ``_f039ea4152560000_p_odb__dbNet``, whose text is the object's address. The address moves with the memory layout, which address-space randomization changes from run to run. The same placed database, read four times by one script that sorted the same 200 nets this way, gave two different orders, two runs each. The order decides which split buffer gets which number (``clock_split_N``), and the legalizer takes cells in an order that follows their creation, so two builds could legalize the leaf splits a few microns apart and diverge from there on. In ``repeat_a`` the order happened to match the release build's.

No other project script sorts handles or keys an array by them: every other ``lsort`` sorts names, integers or coordinates, and every ``dict`` keeps its insertion order.

Fix
---

``split_fanout`` now takes its nets in order of their names (commit 5108b1a). The clock tree stage ran twice from ``repeat_a``'s scan database at 4 threads with the fix and wrote equal databases.

The make default of ``THREADS`` is now 8, the count of the release builds, since OpenROAD's placer and router repeat only at a fixed thread count.

Second build of release 1.0.1
-----------------------------

Release 1.0.1 (commit 0d2de9e) was built once, in the checkout of its release runs. A clean clone of 0d2de9e on the same machine then ran ``make eco THREADS=8`` and ``make revision_b THREADS=8`` (run ``repeat_101``, 104 minutes beside other runs), and each stage's output was compared with the release build's:

=============================  ===========================================  ===========================================
Stage                          Revision A                                   Revision B
=============================  ===========================================  ===========================================
synthesis, floorplan, grid     equal                                        (A's)
placement, scan, clock tree    equal, and the chain list                    (A's)
global route                   bytes differ, DEF and guides equal           (A's)
routing                        equal                                        shrink and routing equal
timing ECO                     equal, the same rounds                       equal, the same rounds
final database, DEF, netlist   equal                                        equal
parasitics                     equal but for the ``*DATE`` line             equal but for the ``*DATE`` line
GDS                            equal by klayout's layout comparison         equal by klayout's layout comparison
=============================  ===========================================  ===========================================

Every stamp file, which holds the hash of each input, was equal, except the routing stage's, which holds the global-route database's hash. The global-route database's 1,056 differing bytes lie together about 12.7 MB into the file and look like pairs of records with their contents swapped; the DEF and guides written from both are equal, and so is the routed database. The GDS files differ only in their records' time stamps. So at 8 threads release 1.0.1 builds to the same databases, and an ECO starts from the same database in every build.

What was not done
-----------------

- The global route database differs in bytes between equal builds while its DEF and guides are equal; which field differs was not found.
- The issue's clean build was not on this machine, so its databases could not be compared directly.
- Builds at another thread count were not compared; they are not expected to repeat.
