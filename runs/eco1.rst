Release 1.1 ECO
===============

Release 1.1 normalizes the correlation sum ahead of the phase estimator's CORDIC (interface note, "Phase estimate"), as a functional ECO on each revision's release 1.0 final database. The runs below started from the release 1.0 databases of the release checkout (commit e4067f2's flow), and the attempts were judged on the placement estimate after repair, at the slow corner, before any routing.

The patch
---------

``eco/eco1.patch`` changes ``rtl/mcc_phase.v`` (the step-15 normalization cycle, a sign-bit count by halving, a shifter on ``x`` and ``y``), the model, its tests and sweep, the case generator (the ``weak`` case and eight pixels built for chosen sums in ``phase``) and the testbench (``+cases``, and ``weak`` played in the ``phase`` run). The patched RTL synthesizes to 37,607 cells against 36,501, 10,166 um2 more standard-cell area, with the same 4,374 register names.

``flow/eco_patch.py`` against A's release database:

::

    register and macro inputs changed: 142
    inputs kept behind a multiplexer: 138 of 142
    new cells: 1769, new inverters: 47, cells removed: 9

The 142 inputs are ``x`` and ``y`` (104), ``z`` (32) and ``step`` (4) of both engines, whose next-state functions also differ in a yosys comparison of the two RTL versions with registers matched by name. 138 of them differ only where ``step = 15`` and keep their old cones behind a multiplexer. Run on a copy of the patched netlist with one register renamed, the script stopped with ``eco_patch: ('output', 'u_phase.busy_renamed', 'Q') of the new netlist is not in the database``.

Attempts
--------

Each row is one change of the design of the patch or of its placement, on A's database. "Moved" counts cells of release 1.0 whose place changed; rows 1 to 4 were placement trials whose last legalization left every cell free, so their count was not kept.

===  ===================================================================  ==========  ==========  ======
#    Patch and placement                                                  New cells   Setup (ns)  Moved
===  ===================================================================  ==========  ==========  ======
1    First version (shift in the load cycle), new cones copied whole,     1,933       -13.65      not kept
     legalized one by one from the mean of their pins
2    As 1, sign-bit count on one's complements (no negation)              1,826       -7.26       not kept
3    As 2, all new cells moved together into a window of free rows        1,826       -2.82       not kept
4    Second version, old cones behind multiplexers, window, priority      1,641       -2.74       not kept
     chain for the shift amount
5    As 4, shift amount by halving (22 gates of chain down to 5 levels)   1,693       -2.30       2,560
6    As 5, release 1.0 cells sized back after repair                      1,693       -5.88       0
7    As 6, new cells placed by the global placer inside the window        1,816       -3.26       0
8    As 7, an old net reused only if at most two gates deeper             1,816       -2.13       0
===  ===================================================================  ==========  ==========  ======

Each attempt followed from the worst path of the one before:

- 1 to 3. The first version put about 30 gate levels between the correlation read registers and ``x``: two negations, a leading-zero count and the shifter. The channel near the estimator is about 78% full in 25 um bins, so legalization spread the new cells over up to 200 um, and every gate drove tens of microns of wire. A window of free rows over V1, 540 um away, kept the patch together but left the path too deep. We dropped the first version for the normalization cycle.
- 4. With the old cones kept, the iteration paths stay as they were plus one multiplexer, and only the new cycle's path crosses to the window and back. Its worst path ran through a chain of 22 two-input gates, the priority encoder as synthesis mapped the loop.
- 5. A halving search put the shift amount 5 levels deep. But repair sized up 721 cells of release 1.0, and legalizing them with their neighbours moved 2,560, beyond the budget of 957 (2% of A's 47,858 standard cells, removed cells counted).
- 6. Sizing those cells back kept every old cell in place, at -5.88 ns. The window's cells had been moved together at their relative places and then legalized one by one, which carried them 90 um on average.
- 7, 8. The global placer, with every old cell fixed and the new cells in a region of the window, kept joined cells together. The worst path then ran through an old iteration adder, whose nets agree with the shift inside the cube and had been reused. An old net is now reused only if it lies at most two gates deeper than the new one.

Attempt 8 is the ECO stage as committed. At a fill of 60% of the window's free area, an earlier run's global route of the patch overflowed by 15,519, so the window is sized for 40%.

The ECO stage on both revisions
-------------------------------

With attempt 8, the functional stage ran on both release 1.0 databases (runs ``eco1_edit_a`` and ``eco1_edit_b``, 8 and 6 threads):

====================================  ==============  ==============
Figure                                Revision A      Revision B
====================================  ==============  ==============
Cells added, removed, moved           1,816, 9, 0     1,816, 9, 0
Setup on the placement estimate (ns)  -2.132          -9.399
Nets routed again                     2,787           2,787
Global-route overflow                 11,613          33,677
Detailed route when stopped           18,778 at 50%   36,015 at 30%
                                      of iteration 0  of iteration 0
====================================  ==============  ==============

Both were stopped in the first iteration of the detailed route, since a route with that much overflow does not converge in the time left, and no database of the ECO was routed. B's worse figures come from its fuller rows after the strip was given up; its worst path runs through the same window. On A, the window at 60% of its free area gave 15,519 of overflow and the window at 40% 11,613. With the corrected patch (below) and the window at 25%, which moved it to (510, 888) um, 719 um from the estimator, A's run ``eco1_edit_a3`` gave -3.061 ns on the placement estimate and 13,380 of overflow, and was stopped before its detailed route. Three window sizes did not remove the overflow, so the window's size is not its cause.

Function
--------

The netlist written right after the patch (``patch.v``) was checked by sign-off's ``rtl``, ``equiv`` and ``gatesim`` groups against the patched RTL, through a configuration that pointed at it in place of the routed database (not committed):

- The patch of the runs above failed ``rtl``: ``4 of 4396 registers' next states differ from the RTL: u_phase.engine[0].x[23], u_phase.engine[0].x[24], u_phase.engine[1].x[23], u_phase.engine[1].x[24]``. ``gatesim`` passed all 24 runs on it, so the bench did not reach the difference. The synthesized patched netlist passed ``rtl`` (7 of 7 items), so the fault was the patch's. The cubes of ``x[23]`` and ``x[24]`` held a literal on the register's own bit, which every random pattern set supported, although a carry through ``x[22:10]`` at step 15 changes the old function without it. The random checks over 32,768 further patterns did not find it either.
- With own-bus literals excluded, the patch has 1,399 new cells and 43 inverters, and its netlist passes ``rtl`` (7 of 7 items, 117 of 16,218 compare points resting on 20,000 random cycles, against 107 for the synthesized netlist, all in the rotators' angle registers) and ``gatesim`` (24 of 24 runs, the ``weak`` case included). This netlist was not placed, routed or timed.

Routing the patch
-----------------

The runs of this section (attempts 9 to 19) started from A's release 1.0 database of the release checkout, at 4 threads. Each change that they tried is in commit 93620a8, where the ones not kept are options of the stage (``ECO_REUSE``, ``ECO_REGION``, ``ECO_WINDOWS``, ``ECO_WINDOW_FILL``, ``ECO_GPL_DENSITY``) and the defaults are attempt 18's. Each placement was judged on the placement estimate after repair and on the global route, before any detailed route.

Why the earlier routes overflowed. The edit stage kept every wire that the patch did not touch and ran a full global route. The global router then read the 606,894 shapes of the kept wires as blockages of their whole gcells: Metal2 kept 157,686 of its 368,843 tracks before the layer adjustments, and 81,760 after them, and the 2,365 nets of the patch overflowed by 11,613 to 13,380 in gcells of no capacity at all, over three sizes of the window. A full global route of release 1.0's own final database, with every signal wire removed and the clock wires kept, needs 365,144 of 1,298,059 gcell tracks and does not overflow (3,386,534 um of wire). The stage therefore routes every signal net again, as the global route stage does, and the clock nets keep their wires.

Taps and anchors. The window lies about 720 um from the estimator, and the registers of the estimator had driven those wires themselves: repair sized up 721 cells of release 1.0 for them, and where they were sized back, a register drove 0.20 pF at 1.0 ns of slew. Held with dont_touch through repair instead, they stopped ``repair_design`` with RSZ-3006 (no buffer may go in front of a dont_touch load). Now an old net that gains loads in the window keeps its old loads, and a new buffer beside its driver takes the new ones (359 taps: 109 on register outputs, 250 on combinational nets that the patch reuses). The multiplexers go to the register pins that they drive, and taps and multiplexers stay fixed through the global placement, which had spread them out of the estimator's crowded rows (taps a median 160 um from their drivers, multiplexers 94 um from their registers; after the fix 9 and 12 um). Repair then sized 0 to 6 cells of release 1.0, which get their old size back.

The west part of the central channel, where the estimator sits, is 90 to 99% full in 50 um bins, and the nearest free rows are in V1, which the floorplan keeps at 20% density for the correlator's links to ch1 and ch3. The window lies over V1 and the corner of ``u_corr1_0``, above the central channel. Most of the overflow below lies in gcells of no capacity over ``u_corr1_0`` and the corner of ``u_asc0``, where the router put routes that found no room in V1.

===  =================================================================  ==========  ===========  ==========
#    Placement (all with taps; one window at 25% of its free area       Setup (ns)  Overflow,    Overflow,
     unless noted)                                                                   flow's       ECO
                                                                                     reserves     reserves
===  =================================================================  ==========  ===========  ==========
9    Taps far from their drivers (spread by the global placer)          -1.009      13,107       not run
10   Taps and multiplexers anchored, placer density 0.7                 -0.925      13,156       2,228
11   As 10, old nets reused only at registers, macros and ports         not run     not run      not run
     (2,955 new cells, 386 taps)
12   As 10, window at 50%                                               GPL-0305    not run      not run
13   As 10, region of the free bins nearest the patch, 744 um at most   -6.289      118          not run
14   As 10, two windows                                                 -5.516      not run      not run
15   As 10, placer density 0.5                                          -1.831      3,510        142
16   As 15, window at 15% (460 um)                                      -4.426      4,967        not run
17   As 10, placer density 0.4                                          -1.385      3,001        82
18   As 10, placer density 0.35                                         -0.729      not run      50
19   As 10, placer density 0.3                                          -1.114      not run      78
===  =================================================================  ==========  ===========  ==========

"ECO reserves" are the global route's layer adjustments 0.25, 0.2, 0.05 and 0.05 on Metal2 to Metal5 in place of the flow's 0.45, 0.35, 0.15 and 0.15. Attempt 11 was stopped at its window, 835 um away, since it moved the patch no closer and added taps instead of removing them. Spreading the patch shortens its detours in the global route (attempt 13), but the cells of one cone then lie hundreds of microns apart and the paths through them slow down (attempts 13, 14 and 16).

Attempts 10, 15 and 17 were routed globally with both sets of reserves: the ECO's reserves took their overflow from 13,156, 3,510 and 3,001 to 2,228, 142 and 82. The other global routes with the ECO's reserves ran in the stage itself. Attempt 18 left 50 of overflow, in a few gcells at the window's corner beside the left-hand macro and ``u_asc0`` (at most 3 in one gcell), after 30 rounds of the router. The stage now runs 50 rounds and goes on to the detailed route at an overflow of 100 or less; the detailed route's violations and sign-off's DRC then judge the route.

The ECO stage on release 1.0.1
------------------------------

With the stage as committed in 93620a8, ``make eco1_a eco1_b THREADS=8`` ran in the checkout of release 1.0.1's build, on its final databases (runs ``eco1_a`` and ``eco1_b``).

On A the patch placed as in attempt 18: 1,442 cells of the patch, 359 taps, 1,801 cells added with repair's buffers, 9 removed, no cell of release 1.0 moved or resized, and -0.974 ns of setup on the placement estimate. The global route overflowed by 43 after 50 rounds, and the detailed route of every signal net ended with 0 violations (27,401 after its first iteration; 39 minutes at 8 threads). The antenna stage then found 177 nets over the antenna rule and inserted 416 diodes; its detailed route went from 6,378 violations to 144 in nine iterations, mostly shorts on every layer, and ended after 64 iterations with 3. The second round found 5 nets over the rule, inserted 6 diodes, and its detailed route had gone from 593 violations to 11 when the stage reached its time limit of 90 minutes and make stopped it (``stage antennas stopped at its time limit of 90 minutes``). The first round's route alone took about 80 minutes, against the 22 minutes of release 1.0.1's first detailed route, which starts from a global route at the flow's reserves.

On B one window above the central channel overflowed the global route by 6,447, almost all of it in gcells of no capacity over ``u_asc0``: 36 correlator nets that cross from the west column to V1 found no room in V1 beside the window, since B has no strip above ``u_asc0``. B's own full route without the patch, with either set of reserves, does not overflow. Further runs on B's release 1.0.1 database, at 4 and 6 threads:

===  ==================================================================  ==========  ==========
#    Placement on B (taps, anchors, density 0.35 unless noted)           Setup (ns)  Overflow
===  ==================================================================  ==========  ==========
B1   One window above the central channel, ECO reserves (``eco1_b``)     -2.817      6,447
B2   One window below the central channel, ECO reserves                  -1.901      5,935
B3   As B1, density 0.3, reserves 0.15, 0.1, 0 and 0                     -2.748      1,369
B4   As B2, reserves 0.15, 0.1, 0 and 0                                  -1.901      1,066
B5   Two windows, one on each side of the central channel, as B4         -3.447      0
===  ==================================================================  ==========  ==========

B5's settings are B's own in ``flow/eco1_b.tcl``. Its detailed route ran from B's release 1.0.1 database by the stage's scripts outside make, at 6 threads: 32,284 violations after the first iteration, 976 after the fifth, when it was stopped for this record. The make run of B with these settings has not been made.

Antennas on the global route
----------------------------

A's antenna stage had spent its time on one detailed route after 416 diodes, so the diodes now go in on the global route, ahead of the stage's one detailed route, as the flow's own global route stage places them. ``repair_antennas -iterations 5 -ratio_margin 30`` runs with every other cell locked, so that only the diodes are legalized (commit dd72e47).

The first run of it (``eco1_ant_a`` and ``eco1_ant_b``, make in release 1.0.1's checkout) inserted 488 diodes on A for 172 nets and 258 on B for 113 nets, with no violation left on the global route, but the detailed route then reported::

    [WARNING GRT-0121] repair_antennas should perform only one iteration when the routing source is detailed routing.
    [INFO DRT-0199]   Number of violations = 5782047.

A census of wires on A's placed database, run on its own, gave the cause. Before the repair only the 1,635 clock nets had wires. After it 41,066 signal nets had wires and 1,560 clock nets. The kept clock wires made ``repair_antennas`` take the routing for detailed, so it left in place the wires that it draws from the global route for its check, which lie at gcell centres and off the tracks (69,004 off-grid markers and 2.4 million shorts on Metal1 in the first iteration). Both runs were stopped after three iterations at 5.77 and 5.94 million. The stage now removes every signal wire after the repair, and the 73 to 77 clock nets whose wires the repair also removed are routed again with the rest (commit 15ae85e).

With that fix (``eco1_ant2_a`` and ``eco1_ant2_b``, 8 and 6 threads side by side) the detailed route started normally but did not converge:

========  ==============================================================  ================================================================================
Revision  Violations after each iteration                                 Where the fifth iteration's violations lay
========  ==============================================================  ================================================================================
A         33,217, 14,610, 13,403, 3,040, 1,393, 1,242, 1,083, 1,019, 964  1,352 of 1,393 at x 700 to 800 um, y 900 to 1,200 um (V1 at the window's corner)
B         35,026, 14,686, 13,089, 3,269, 2,002, 1,331, 1,057, 893, 723    1,264 of 1,331 at x 300 to 500 um, y 500 to 1,000 um (estimator and windows)
========  ==============================================================  ================================================================================

A's last iterations took 8 to 10 minutes each on about one thread, with shorts and spacing on Metal2 to Metal5, and both runs were stopped at 112 minutes, before the stage's limit of 120 minutes ended them. The same placement without diodes had routed to 0 violations in 39 minutes, so the diodes at the window's corner are taken as the cause. Most of the nets over the rule are not the patch's: of the 177 nets that A's earlier antenna stage found, 19 are the patch's (11 of its gates and 8 of its taps), 117 are nets of release 1.0's repair buffers and 41 other nets of release 1.0, because the full re-route changes their layers. Jumpers add no cell, so the next runs repaired on the global route with ``-jumper_only`` (commit 2584ebf); the repair found 172 nets on A and 113 on B over the rule in each of its five iterations and inserted no jumper at all. The antenna repair on the global route was then taken out again, so the stage routes as in 93620a8 and the antenna stage gives diodes after the detailed route. The edit stage's limit was raised from 120 to 240 minutes.

Where the route is hard. The diodes only made a crowded spot worse. The global route's 43 of overflow on A lie in gcells at x 691 to 720 um, y 986 to 1,037 um, on the east edge of ``u_corr1_0``, several with a capacity of 0 and a usage of 1, and one beside them with 27 routes for 26 tracks, almost all of the patch. The three violations that A's earlier antenna stage could not remove in its last 50 iterations were Metal5 shorts over ``u_corr1_0``, two of them with a ``VSS`` strap (at x 441 to 444 um, y 1,001 um) and one between two nets (x 560 um, y 1,010 um)::

    violation type: Short
        srcs: net:VSS net:net13174
        bbox = (443.8600, 1001.2000) - (444.0600, 1002.2000) on Layer Metal5

A's window of 360 um at (510, 888) um has its free rows only in V1, the 88 um column between ``u_corr1_0`` and ``u_corr1_1`` on the west and ``u_asc0`` on the east, so every wire between the estimator and the patch enters that column from below or crosses ``u_corr1_0`` on Metal5, the only signal layer over the macro, between its straps.

Two further runs on A's release 1.0.1 database followed from that:

- Attempt 20, two windows as in B (``ECO_WINDOWS=2``, rows 550 to 960 um skipped, the stage's scripts outside make at 8 threads). On A both windows fell above the central channel, a 320 um window at (90, 1,228) um and a 360 um window at (410, 968) um, and setup on the placement estimate was -6.833 ns, so it was stopped before its global route.
- A global route alone of A's placed database (``eco1_gr_clock``), with the clock nets' wires removed as well: 0 of overflow after 50 rounds, against 43 with them kept, and 1,557,592 gcell tracks of capacity against 1,526,853. The clock branches run up V1 beside the window, and their kept wires blocked whole gcells there, as the kept signal wires had before. The stage now routes the clock nets again too (commit d07ff83).

With the clock nets routed again, ``make eco1_a`` at 8 threads (``eco1_clock_a``, in release 1.0.1's checkout) placed the patch as before (-0.974 ns on the placement estimate), and its global route overflowed by 3. The detailed route of every net ended at 0 violations after 13 iterations in 42 minutes::

    28,989  14,078  13,302  1,371  446  207  137  74  55  35  15  15  0

It left 3,636,672 um of wire and 366,879 vias. The antenna stage then found 155 nets over the rule and inserted 351 diodes. Its detailed route went 6,626, 729, 602, 32, 17, 17 and 0, and a second round of diodes 391, 30, 18 and 0, so the stage finished in 18 minutes where the earlier one had stopped at its limit.

The extraction at the start of the timing ECO stage then read what the placement estimate had not shown::

    before   setup slow -17.233  tns slow  -870.159  setup fast   1.530  hold slow  -2.716  hold fast  -1.944  slew 469  capacitance 86

The worst path runs through two gates of the patch that drive 0.758 pF and 0.790 pF, at 7.3 and 11.7 ns of slew. Their nets were routed far around the crowded column: ``eco1_cell_177_net`` joins three cells within 97 by 125 um (at (748.8, 926.1), (752.6, 1,050.8) and (845.8, 1,050.8) um) with 3,185 um of wire, 782 um of it on Metal1, and ``eco1_cell_280_net`` has 3,554 um. The edit stage's database already holds those wires, so the detours come from the stage's own route, in which 50 rounds of the global router took the overflow to 3 by sending nets around V1. The timing ECO's first round then made 857 cells new or resized and moved 3,063, far beyond the ECO's goal of 956 moved or removed cells.
Its detailed route had reached 97,855 violations at 80% of its first iteration after 20 minutes when the run was stopped.

Two global routes alone of the same placed database, at 1 thread, compared the router's rounds (``eco1_gr_it10`` and ``eco1_gr_it50``). After 10 rounds the overflow was 1,344 for a demand of 448,688 gcell tracks; after 50 rounds 0 for 496,777. The 40 further rounds removed the overflow by adding 48,089 tracks of demand, about 11%, which is the detour. The lengths of the named nets in each route were not reached before the runs were stopped.

Where the detours come from
---------------------------

We then ran global routes alone, outside make, on the placed database of ``eco1_clock_a`` and, for comparison, on release 1.0.1's own final database without the patch (runs ``eco1_grx_base``, ``_it20``, ``_it50``, ``_crit10``, ``_crit30`` and ``_cugr``). Each removed every signal and clock wire, routed with the ECO's reserves at 3 threads, and then gave setup at the slow corner on the global route's estimate and, for every signal net, its routed length against the half-perimeter of its pins (its span). A net counts as detoured below when its length exceeds twice its span plus 200 um.

=========================================  ========  =======  =====  ========  ======  =======
Route                                      Overflow  Demand   Wire   Detoured  Excess  Setup
                                                              (m)    nets      (mm)    (ns)
=========================================  ========  =======  =====  ========  ======  =======
Release 1.0.1, no patch, 30 rounds         0         376,544  2.696  82        88      +0.013
Patch, 20 rounds                           62        498,614  3.646  310       572     -28.634
Patch, 50 rounds                           0         496,777  3.616  283       527     -27.658
Patch, 50 rounds, 10% critical nets        0         496,777  3.616  283       527     -27.658
Patch, 50 rounds, 30% critical nets        6         495,588  3.601  275       519     -19.583
Patch, ``-use_cugr``                       762       n/a      3.726  356       667     -16.899
=========================================  ========  =======  =====  ========  ======  =======

Setup is on the global route's estimate. Demand is in gcell tracks, wire is the signal nets' routed length, and excess is the detoured nets' length beyond their span. The critical-net share is the router's ``-critical_nets_percentage``; at 10% the route came out identical. The other router (``-use_cugr``) took 4 seconds and left 762 of wire overflow.

The patch adds 358 mm of span (303 mm on its own nets) but 920 mm of routed wire. 375 mm of that growth lies on nets of release 1.0.1 whose pins did not move: 107 of them grew by more than 1 mm each, 280 mm in all (``net11993`` from 554 um to 4,147 um for a span of 536 um). Of those 107 nets, 68 join the west part of the central channel to V1 above it or to ch3, and most of the rest join ch3 or V1 to the channel's east part or the strip. They are the correlator's links through V1 north of the channel, the only way to ch3 below Metal5, and the patch's window sits in that passage. The guides of one of the patch's own nets, ``eco1_cell_1135_net`` (a span of 239 um, 4,003 um routed), run east from the channel on Metal5 to V2, up V2 to the north strip, west along it and down V1. Neither the number of rounds, nor priority for critical nets, nor the other router makes room where the passage has none.

Two further placements were judged in the same way, with the stage's placement run alone and then the same global route (runs ``eco1_win2_a`` and ``eco1_grp_a``, with the options ``ECO_WINDOW_SIDES`` and ``ECO_WINDOW_GROUPS`` of commit 13c3a9a):

==============================================================  =========  =======  =====  =======
Placement                                                       Placement  Demand   Wire   Global
                                                                (ns)                (m)    route
                                                                                           (ns)
==============================================================  =========  =======  =====  =======
One window above the channel (``eco1_clock_a``)                 -0.974     496,777  3.616  -27.658
Two windows, one above and one below the channel, by distance   -4.631     422,791  3.086  -23.871
Two windows, one above and one below, one engine in each        -6.084     619,883  5.618  -54.255
==============================================================  =========  =======  =====  =======

Setup is on the placement estimate after the stage's repair and on the global route's estimate. The last row's wire is the router's total for every net, the others count signal nets. Split by distance, the patch left 123 detoured nets (155 mm beyond their spans), but its shifter's own nets then ran between the windows, about 1 mm each (0.34 to 0.55 pF on size-1 gates in the worst path). Split by engine, the windows went to ch3 and ch1, about 500 um from their engines, and every wire to them crossed one of V1's ends, so the global route overflowed by 4,503 after 50 rounds. A region adjustment of 0 for every layer over the passage made the router report 35,628,720 tracks of capacity and left 2,740 of overflow, so that setting was not pursued.

Repair on the global route
--------------------------

The split placement's misses were long but direct nets, which repair can buffer, so the stage got an option to repair on the global route's parasitics before the detailed route (``ECO_ROUTE_REPAIR``), and A's own settings took two windows with it (``make eco1_a`` at 8 threads in release 1.0.1's checkout):

- Run ``eco1_rrep_a`` (commit 26bd841). Repair took setup on the global route's estimate from -23.871 ns to -1.546 ns (225 buffers, 325 cells resized, 97 pin swaps), but legalization with the cells within 5 um of every changed cell left free moved 1,800 cells of release 1.0, and the incremental global route of their nets then raised the demand from 422,791 to 530,678 gcell tracks, with 1,565 of overflow and -45.280 ns of setup. It was stopped before the detailed route. A first try with every unchanged cell locked (commit 13c3a9a) had stopped with DPL-0036 on five resized registers of the estimator.
- Run ``eco1_rrep2_a`` (commit efd2c5a). Only the 80 resized cells of release 1.0 free their neighbours (562 cells moved), and the repaired netlist is routed globally again in full. Overflow was 0 at a demand of 473,311, but setup on the new route's estimate was -22.385 ns (TNS -2,342): the repair had put a chain of 25 rebuffers on one register's output, and the new route detoured old nets of the CORDIC iteration (0.256 to 0.299 pF on size-1 gates). It was stopped before the detailed route.

A new global route of a changed netlist here detours other nets, so repair on one route does not carry over to the next. Revision A's stage is back to one window without this repair (commit fda6dbd), whose routed database (``eco1_clock_a``) is the best that A's ECO has reached.

Sign-off of A's best routed database
------------------------------------

No ECO database had reached sign-off, so A's best routed one, the antenna-clean route of ``eco1_clock_a`` (commit d07ff83), was finished by the final stage by hand, without the timing ECO (``FINAL_STAGE=route``, 4 threads), and signed off with ``signoff run signoff/bistre_mcc_eco1.toml -j 5`` and the own checks (run ``eco1_best_a``). Its figures are not recorded in ``runs/signoff.csv``, since the committed flow does not make this database.

Sign-off gave ``SIGNOFF FAIL bistre_mcc_eco1 (not signed off): 27 passed; failed: slack, clocks, electrical, record``. These passed on the ECO's database and netlist:

- ``rtl`` (38 of 38 outputs proved equal to the patched RTL, 111 of 16,218 compare points resting on 20,000 random cycles) and ``equiv`` against the patched netlist;
- ``gatesim``, 24 of 24 runs of the patched bench on the final netlist, the weak-echo case included;
- ``drc`` (0), ``lvs``, ``antenna``, ``routing`` (0 of 49,712 nets open), ``frozen`` (pins, their order, the outline and the clock tree unchanged), ``ir`` (1.18 mV), ``power`` (57.3 mW);
- the goals: 4,096 cycles a zone, 34 cycles of zone latency, and 9 cells displaced against the ECO's 956 (2,056 added, 0 moved or resized).

================================  ==============================================================================
Check                             What failed
================================  ==============================================================================
slack                             setup -17.233 ns (slow), 190 endpoints; hold -2.716 ns (slow), -1.944 ns (fast)
electrical                        469 slew and 86 capacitance misses at the slow corner (worst 986.7 fF)
clocks                            port skew 0.882 ns at the slow corner; clock slew 1,073 ps at the typical corner
record                            no recorded run of the configuration
================================  ==============================================================================

The own checks passed the scan shift through every chain and the four-state run, and failed three checks:

- The clock check read 5.762 ns of insertion at ``u_correlator.partial_qq1_high[1]`` and 3.786 ns of skew at the slow corner (3.627 and 2.682 ns at the fast corner), with 1.169 ns of clock-pin slew. The correlator's registers in ch1 and ch3 are clocked through V1, and with their nets routed again the clock branches went around the crowded column like the signal nets. Sign-off's hold misses lie on the same correlator registers. The stage now keeps the clock nets' wires unless the patch touches them (commit b621a10).
- The reset check compared the ECO's pixels with release 1.0's case files (``zone 0 pixel 287: expected 05d7020b tag 00, seen 05d7020a tag 00``), a one-LSB change that the new phase estimate makes. It now runs the patched copy's bench and case files for an ECO netlist, and passed 4 of 4 seeds on this netlist; its failing case (the reset of ``bf_ready`` removed) still fails as it must.
- The floorplan check held 50,223 cells to the plan's 48,300 within 1,000. An ECO database is now held to 50,100 (the plan's size with the patch's 1,801 added and 9 removed cells), and this one then passed every item.

The clock wires kept
--------------------

With the stage keeping the clock nets' wires (commit b621a10), ``make eco1_a THREADS=6`` in release 1.0.1's checkout (run ``eco1_keep_a``) placed the patch as in ``eco1_clock_a``, and its global route overflowed by 43, as in ``eco1_a``. The detailed route went::

    27,401  10,218  9,001  1,157  333  163  29  17  17  0

in 46 minutes. The own clock check on that database, before antennas and the timing ECO:

=========  ===================  ==============  ==========================
Corner     Insertion (ns)       Skew (ns)       Release 1.0.1's A (ns)
=========  ===================  ==============  ==========================
slow       1.975 to 2.590       0.615 (fails)   1.951 to 2.522, 0.572
typical    up to 1.708          0.388           1.298 to 1.624
fast       0.951 to 1.193       0.242           0.932 to 1.135
=========  ===================  ==============  ==========================

The clock tree is intact, but the latest sink, the correlator register ``operand_desc[21]``, arrives 68 ps later than release 1.0.1's latest. Its clock wire and buffers are the release's, but the own check's extraction of its leaf net (``clknet_3_5__leaf_clock_tap_u_correlator_u_gate_16_net``, 8 pins) gives 79.6 fF against 62.1 fF on release 1.0.1's final database, so the signal wires that the full route laid beside it add coupling. The skew at the slow corner is now 15 ps over the limit of 0.6 ns. The timing ECO stage does not repair skew.

The antenna stage then found the same nets as in ``eco1_a`` and inserted 416 diodes. Its detailed route went 6,378, 1,030, 887, 209, 206, 155, 148, 144 and 144, the same sequence as before, and ended with 3 violations. The second round inserted 6 diodes and its route went 593, 71, 28, 11 and 11, when make stopped the stage (``stage antennas stopped at its time limit of 90 minutes``), again exactly as in ``eco1_a``.

B's edit stage to its limit, and A with B's reserves
----------------------------------------------------

``make eco1_b THREADS=8`` ran once more in release 1.0.1's checkout (run ``eco1_keep2_b``, commit 850ee82's flow), so that B's edit stage could finish. It placed and routed exactly as ``eco1_keep_b`` and went on::

    32,284  13,496  11,458  3,501  2,108  1,406  1,304  976  782  553  452  257  160  142  141  132

Then make stopped it (``stage edit stopped at its time limit of 240 minutes``), with no database written. The 15th iteration's report holds 132 violations, 76 shorts and 56 spacing, and 130 of them lie at x 300 to 500 um, y 600 to 1,000 um on Metal2, in the estimator's rows of the channel's west part. They name 81 nets, 23 of them the patch's. Those rows are 90 to 99% full, and B's placement puts 501 cells of the patch there at their targets, beside the taps and multiplexers, so the router finds no pin access there in time. The other 2 violations lie elsewhere.

On A, the 43 of global-route overflow with the clock wires kept lay in gcells at V1's mouth, where the antenna stage later left its last shorts. A global route alone of ``eco1_keep_a``'s placed database with B's smaller reserves (0.15, 0.1, 0 and 0 on Metal2 to Metal5; run ``eco1_adjgr_a``, 4 threads) overflowed by 0 at 477,426 gcell tracks of demand, with -29.120 ns of setup on its estimate. The edit stage then ran by its scripts with those reserves (run ``eco1_adj_a``, 6 threads, ``ECO_ROUTE_ADJUST`` set, outside make) and its detailed route went::

    37,745  15,084  13,052  3,537  2,225  1,321  983  604  483  407  254  68  63  63  33  31  24  24  17  17  14  14
    7 (five times)  5  5  4 (six times)  2 (seven times)

and the stage stopped at its time limit of 240 minutes after 42 iterations, with no database written. The 25th iteration's 7 violations lay at x 490 to 510 um, y 927 to 937 um, under the south edge of ``u_corr1_0`` at the window's corner: shorts on Metal2 between two nets of release 1.0, a short and a spacing with ``VSS`` on Metal4, and one short on Metal5 with a net of the patch. The default reserves had routed the same placement from 27,401 to 0 in 10 iterations (``eco1_keep_a``), so the smaller reserves remove the global route's overflow but leave the detailed route a corner that it does not clear.

Revision B's patched netlist
----------------------------

``make eco1_b THREADS=8`` ran again in release 1.0.1's checkout (commit 850ee82's flow). Its placement is B5's, with two windows (360 um at (410, 988) um and 380 um at (370, 168) um), 1,801 cells added and 9 removed, and the global route overflowed by 0. The netlist of its placed database, which holds the patch and the edit stage's repair, was run through sign-off's gate-level group by a configuration that points at it (run ``eco1_gatesim_b``, not committed)::

    PASS  gatesim      24 of 24 items passed, 173 s

The ``phase`` run played the patched copy's ``weak`` case (``+cases=build/eco1/src/tests/cases/``) on the synthesized patch and on B's netlist. The antenna diodes and the timing ECO, which come later, add no logic, but B's final netlist has not been simulated.

Slow workers of the detailed route
----------------------------------

In B's detailed route every iteration took 8 to 20 minutes with one or two threads busy for most of it. Three stack samples of those threads, taken with gdb while they ran, were all in ``drt::FlexGridGraph::search`` under ``FlexDRWorker::routeNet``: maze searches of a worker that rips up and routes again, not the worker initialization that held release 1.0.1's timing ECO (``initMazeCost_connFig``). Which workers they were was not found; the iterations' violations lie at the windows (section "Antennas on the global route"), so a crowded window is the likely cause.

Formal check of the patch
-------------------------

``eco_patch.py`` chose the patch on random patterns only, so the fault in ``x[23]`` and ``x[24]`` (section "Function") was found by sign-off after placement. The script now writes both netlists' cones of every changed register input into one miter, with the registers, macro outputs and input ports as shared free inputs, and yosys proves that no input differs (``sat -prove``, 30 minutes at most). An input that the proof finds different gets its new cone copied gate for gate (below), and a proof that ends without a verdict stops the stage.

On the release 1.0.1 databases of both revisions the script ran in 29 s (B) and 33 s (A), and wrote the same edits as before::

    register and macro inputs changed: 142
    check 1 on 32768 other patterns: 0 of 142 inputs differ
    formal check 1: 142 of 142 inputs proved equal

Run with a bit of the register's own bus allowed as a cube literal again, which made the faulty patch, the proof found exactly the four inputs that sign-off had found (``x[23]`` and ``x[24]`` of both engines). The first version of the check then copied their cones whole, reusing old nets whose values agreed on the choosing patterns, and the random check found ``engine[0].x[23]`` still different, so the script stopped (``eco_patch: copied cones still differ``). An input that the proof rejects is now copied gate for gate, with old nets taken only at registers, macros and ports, and up to four attempts are allowed. On the same faulty run::

    formal check 1: 138 of 142 inputs proved equal, differing: u_phase.engine\[0\].x\[23\]$_DFF_P_/D ...
    formal check 2: 142 of 142 inputs proved equal
    new cells: 2980, new inverters: 43, cells removed: 31

The four copied cones hold the whole iteration adders, so the patch grew from 1,399 to 2,980 cells. The committed patch passes the proof on its first attempt and is unchanged.

A trial patch, not committed, moved the shift count into the load cycle and kept it in ``z[4:0]`` until step 15, to take the count's 12 levels off the new cycle's path (B's worst path on the placement estimate runs through the count, its fanout trees and the shifter, 34 cells). Its RTL passed the bench (15 of 15 items, the ``weak`` case included). The script found no cube for most bits of ``z``, the random check rejected one of its cones and the proof nine more, and the strict copies brought it to 2,337 cells and 653 taps, which copy the source multiplexer and the fold into the window. On B's release 1.0.1 database the placement estimate was -8.988 ns against -3.447 ns, with a chain of 30 repair buffers on the copied load path, so the trial was dropped.

The windows' cells, and a placement at the targets
---------------------------------------------------

A's routed edit database with the clock wires kept (``eco1_keep_a``) was extracted as the timing ECO stage extracts it, outside make, before any repair (run ``eco1_keepsta_a``)::

    before   setup slow -25.102  tns slow -1108.578  setup fast  -1.457  hold slow   0.060  hold fast   0.013  slew 436  capacitance 89

Hold is met now that the clock wires stay, but setup is 8 ns worse than on ``eco1_clock_a``'s route, for the detours of the window's nets through V1.

We then counted where the window's cells ended up in the placed databases of ``eco1_keep_a`` and ``eco1_keep2_b``. On A, 983 of the patch's 1,302 gates and inverters lie inside the window and 319 outside it, 98 of them in the channel's top rows and 92 in ch3. On B, 7 lie inside the two windows and 1,295 outside, spread over the channel's west part (x 100 to 600 um, y 500 to 1,000 um). The global placer's log shows why::

    [INFO GPL-0014] Region name: eco1_window.
    [INFO GPL-0015] Region area:                472000.000 um^2
    [INFO GPL-0017] Fixed instances area:            0.000 um^2

The windows lie mostly over macros, but the placer counts no fixed area inside a region, so it spreads the patch over the whole square, and the legalizer then takes each cell to the nearest free sites, which on B are the central channel's rows 40 um away. B's figures (-3.447 ns on the placement estimate, 0 of overflow, and a detailed route that stalls in the estimator's rows) therefore belong to a patch packed into those rows, not to the windows. The violations of ``eco1_keep2_b``'s 15th iteration lie in three spots, at (380, 600 to 640), (440 to 460, 940 to 960) and (300 to 340, 840 to 880) um, each 20 um bin there holding 5 to 13 cells of the patch.

Without the windows' detour, the patch must sit in the channel's gaps near the estimator. The stage got three more ways to place the clustered cells (``ECO_REGION``), tried from the release 1.0.1 databases by the stage's scripts outside make:

================================================================  ======  =============================================================
Placement of the clustered cells                                  Rev.    Result
================================================================  ======  =============================================================
Global placer without a region, density 0.6, padding 1            A       DPL-0036, 20 cells of the patch found no place
Global placer without a region, density 0.9                       A       GPL-0305 (diverged)
Global placer without a region, density 0.7, padding 1            B       repair ended at -21.107 ns with 2,210 buffers; DPL-0036
Global placer in a 184 um square around the targets' centre       A       GPL-0305: the region's fixed area read 83,526 um2 in 33,867
As above                                                          B       -5.162 ns on the placement estimate, overflow 0
Each cell legalized from its target, without the global placer    A       -5.432 ns on the placement estimate, overflow 0
As above                                                          B       -7.617 ns on the placement estimate, overflow 0
As above, one free site on each side of every new cell            A, B    DPL-0036 after repair, 31 and 19 cells found no place
================================================================  ======  =============================================================

Padding (one free site on each side of a new cell, so that the router has room for pin access where B had stalled) left too little room for repair's buffers and resized cells, on both revisions, and was dropped. A's square region held 45 of the placer's dummy cells, which stand for blocked sites, and the same square on B held none; we did not find why.

A global route alone of A's placement at the targets (run ``eco1_gr_targets_a``, the ECO's reserves, 3 threads) needed 423,603 gcell tracks, against 496,777 for the window's placement and 376,544 for release 1.0.1 without the patch, and its estimate read -9.539 ns (TNS -711.8) against -27.658 ns for the window's. The patch still costs 4 ns between the placement estimate and the global route, but its nets no longer go around V1.

What is open
------------

- Neither revision's ECO database of the committed flow has passed the timing ECO stage, and ``make signoff`` with the ECO has not run. ``bistre_mcc_eco1`` ran once, on A's best routed database finished without the timing ECO, and its misses stand in ``signoff/pending``.
- A's patch has no room near the estimator. One window in V1's passage to ch3 detours 153 nets (-17.233 ns on the extraction), two windows split by distance put the shifter's nets between them (-23.871 ns on the global route's estimate), one engine in each window crosses both ends of V1 (4,503 of overflow), and repair on the global route does not carry over to the next route. What is left to try is room next to the estimator, or a smaller patch. The patch's 1,801 cells take 17,819 um2, and the west part of the channel has no free row area left in 40 um bins (the estimator's own 360 by 240 um, 96% full), so making that room would move about as many cells of release 1.0 as the patch has, beyond the ECO's goal of 956 moved or removed.
- The stage now keeps the clock nets' wires. On A that gives 43 of global-route overflow at the east edge of ``u_corr1_0``, and A's antenna stage then runs past its limit of 90 minutes, twice now (``eco1_a``, ``eco1_keep_a``), so ``make signoff`` stops there.
- A's edit stage with B's reserves stopped at its limit of 240 minutes with 2 violations at the window's corner (``eco1_adj_a``), so the committed reserves stay.
- B's edit stage with the clock wires kept does not finish within its limit of 240 minutes: its detailed route stood at 132 violations after 15 iterations, nearly all on Metal2 in the estimator's rows, where 501 cells of the patch sit at their targets (``eco1_keep2_b``). No B database of the ECO has been routed.
- The patch's new cycle is deep. B's worst path on the placement estimate runs through 34 cells: the sign-bit count, the fanout trees of the shift amount and the shifter. Moving the count into the load cycle made the patch larger and slower (trial above).

Not checked
-----------

- Attempts 1 to 19 start from release 1.0's databases. ``eco1_a``, ``eco1_b``, B2 to B5, attempt 20 and every later run start from release 1.0.1's.
- The moved-cell count of the timing ECO's round is the stage's own, against the routed ECO database. Sign-off's count against release 1.0.1 ran only on ``eco1_best_a``, which had no timing ECO.
- The clock nets' detours were measured on A only. B's earlier runs that routed its clock nets again were stopped before any clock check.
- The formal check in ``eco_patch.py`` proves the patch's register inputs against the patched synthesis, not against the RTL; sign-off's equivalence check does the latter on the final netlist.
