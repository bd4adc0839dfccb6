Detailed routes of the timing ECO
=================================

In the clean build of 63fab9b, round 2 of A's timing ECO (``4 cells new or resized, 22 cells moved``, ``59 nets to route again``) started its detailed route from ``Number of violations = 2785``, and in its third iteration one worker ran for 75 minutes on one thread, in ``drt::FlexDRWorker::initMazeCost_connFig()``, with a peak of 14.4 GB. The release build shows the same pattern on a smaller scale: round 2 routed 32 nets from 3,192 violations and round 3 routed 18 nets from 2,832, while the routes of the antenna loop inside each round started from 190 or 28.

Where the violations were
-------------------------

Each case below loads the release build's ``route.odb``, makes a round of ``flow/eco.tcl`` (or a part of it) and lists the first iteration's violations by net with ``-drc_report_iter_step 1``, at 4 threads (run ``eco_route_study``).

===========================================================  ====================================
Case                                                         Violations after the first iteration
===========================================================  ====================================
Route with no change at all                                  2,710
Diodes detached and attached again, no other change          4,966
Round 1 as it stands                                         5,811
===========================================================  ====================================

Round 1's 5,811 were 2,707 on the clock roots, 2,249 on 101 diode nets, 815 on 87 of the 143 nets that the round touched and 40 Metal1 shorts on 9 other nets. Two causes lie behind all but the last.

- ``detach_diodes`` and ``attach_diodes`` take every antenna diode off its net while the repair runs, inside the incremental global route. Each net that a pin leaves or joins is marked, and ``global_route -end_incremental`` deletes its detailed wire even when the diode comes back to the same net and no guide changes. So every round routed all 122 or so diode nets again, through an otherwise finished layout, on top of the nets that it had touched.
- The 240 clock roots (``clknet_0_*``, ``clock_tap_*``) carry the tree builder's double-spacing rule. When a routed database is read into a new session, the router reports spacing markers at their pins (2,710 on ``route.odb``, 1,430 on ``eco.odb``, none with the rule cleared), which stay through three iterations. We take it that the router reads their pin vias back without the rule's taper. This is inferred from the markers, not read in the router's source.

The long worker sits in the iterations that give each worker the guides of the marked nets, merged along their direction. With the diode nets rerouted, one such area was a strip of 1,332 by 14.4 um along the central channel, which ran on one thread. A's 75-minute worker itself was not reproduced.

Rejected: the touched nets' guides did not change, none of round 1's touched nets was a clock net, and removing and placing the fill cells again gave the same 2,710 violations as a plain route.

Fix
---

- The diode nets' wires are taken off their nets right after ``global_route -start_incremental`` and put back after ``-end_incremental``, unless the round touched the net or changed its pins (``hold_diode_wires``, ``return_diode_wires`` in ``flow/eco.tcl``).
- ``flow/clock_rules.tcl`` takes the double-spacing rule off the clock roots after a stage loads a routed database and puts it back before the save, in the timing ECO, the antenna stage and the functional ECO. A clock root that such a stage touches is routed again under the default rule.

The repair itself, its margins and its rounds are unchanged (commit ab3f012).

==========================================  ==================  ==============================  ===========
First detailed route of round 1             Nets without wire   Violations by iteration         Time
==========================================  ==================  ==============================  ===========
As it was                                   143 + 122 diode     5,811, 2,919, 2,877, 22, 0      704 s
Diode wires kept                            143                 3,553, 2,865, 2,856, 19, 0      676 s
Both fixes                                  143                 841, 156, 138, 12, 0            354 s
Both fixes, the whole stage (``ecofix``)    143                 841, 156, 138, 12, 0            238 s
==========================================  ==================  ==============================  ===========

The whole fixed stage then ran on the release build's routed database (run ``ecofix``, 4 threads) and gave the same rounds as release 1.0 within a picosecond:

::

    before   setup slow   0.830  tns slow     0.000  setup fast   4.349  hold slow  -0.008  hold fast  -0.055  slew 8  capacitance 0  fanout 0
    round 1  setup slow   0.821  tns slow     0.000  setup fast   4.348  hold slow   0.062  hold fast   0.013  slew 0  capacitance 0  fanout 0
    round 2  setup slow   0.821  tns slow     0.000  setup fast   4.348  hold slow   0.062  hold fast   0.013  slew 0  capacitance 0  fanout 0
    round 3  setup slow   0.821  tns slow     0.000  setup fast   4.348  hold slow   0.062  hold fast   0.036  slew 0  capacitance 0  fanout 0

=========================================  ==========================  ==========================
Detailed routes of the stage               Release 1.0 (8 threads)     ``ecofix`` (4 threads)
=========================================  ==========================  ==========================
Calls (rounds and antenna loops)           7                           5
Elapsed                                    34.6 min                    26.8 min
Processor time                             201 min                     74 min
Round 2, first route                       3,192 violations, 5.7 min   626 violations, 12.9 min
=========================================  ==========================  ==========================

Round 2's first route still held one thread for 9 minutes in its fifth iteration (``cpu time = 00:09:03, elapsed time = 00:09:02``, peak 6.7 GB), with 3 violations left, so a single long worker remains. Its region was not found. The stage limit of 240 minutes would stop a run like the 75-minute one of the clean build only if several such workers came together.

The times come from a shared machine and are rough. Each ``detailed_route`` call also spends about 2.5 minutes on pin access, whatever the size of the change.

Time limits
-----------

Every stage that make runs now has a time limit of about four times its usual duration at 8 threads, set in the Makefile (``LIMIT_*``) and listed in the README. ``flow/stage_limit.sh`` stops a stage at its limit and fails the build with the stage's name. Run by hand with a limit of 0.05 minutes on ``sleep 10``, it printed ``stage demo stopped at its time limit of 0.05 minutes`` and returned 124.

Not done
--------

- The fixed ECO stage was run on the release build's routed database (``ecofix``), not yet in a build of the fixed flow from RTL.
- A round that touches a clock root was not seen, so routing a root under the default rule is untested.
- In one test of the diode fix alone, an antenna-loop route held one thread for over 20 minutes in ``FlexGCWorker::Impl::init`` with 9.4 GB; its region was not found, and the test was stopped.
- The 40 Metal1 shorts on untouched nets were not traced.
