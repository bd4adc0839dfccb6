Runs
====

One row per run that decided something. Slacks are at the slow corner in the functional mode unless noted, with ideal clocks before the clock tree. Overflow is the global-route estimate's total. Area is the standard-cell area without macros.

================  =======  ============  =========  =========  =============  ========  ==========  ==========================
Run               Commit   Stage         WNS (ns)   TNS (ns)   Hold WNS (ns)  Overflow  DRC         Cell area (um2) / cells
================  =======  ============  =========  =========  =============  ========  ==========  ==========================
synth_corr_width  0605380  synthesis     not timed  not timed  not timed      n/a       n/a         33,251 cells at width 10
place_first       a0862ab  placement     -1.116     -9.08      -0.661         167,197   not run     about 579,000 / 42,209
place_layers      15e6c6f  placement     -0.934     -3.32      -0.665         23,129    not run     579,260 / 42,209
place_repair      0a24dc1  placement     +0.310     0.00       -0.665         23,665    not run     579,303 / 42,212
cts_first         b0ee3e9  clock tree    +0.064     0.00       +0.051 (fast)  not run   not run     409 hold buffers added
cts_trunk         d9c5b7d  clock tree    +0.063     0.00       +0.050 (fast)  not run   not run     232 hold buffers, 451 pads
place_chan        30d89ec  placement     -0.391     -0.78      -0.609         1         not run     579,594 / 41,944
cts_chan          30d89ec  clock tree    -0.251     -0.60      +0.051 (fast)  not run   not run     627,325 / 45,037
groute_chan       30d89ec  global route  -0.208     -0.50      not judged     0         not run     636,938 / 45,706
route_chan        d2ee416  detail route  -3.285     -66.0      +0.041 (fast)  0         0 (router)  637,678 / 45,842
eco_first         d2ee416  timing ECO    -4.678     -175.3     +0.023 (fast)  0         0 (router)  not kept
signoff_route     d2ee416  sign-off      -4.187     -189.7     +0.010 (fast)  0         0           637,678 / 45,842
groute_rc         161eeb2  global route  -6.006     -82.2      +0.041 (fast)  0         not run     647,068 / 46,318
place_region      161eeb2  global place  not run    not run    not run        not run   not run     not kept
groute_corr       da76be6  global route  -1.433     -10.1      +0.031 (fast)  0         not run     647,538 / 45,859
groute_rot        140f63b  global route  -2.272     -13.4      -0.047 (fast)  0         not run     665,778 / 47,056
groute_final      aae40ba  global route  -3.104     -51.3      +0.039 (fast)  0         not run     704,615 / 48,844
place_weights     aae40ba  global route  not run    not run    not run        795       not run     not kept
groute_nowire     aae40ba  global route  -2.310     -15.9      +0.026 (fast)  0         not run     665,604 / 47,026
route_second      aae40ba  detail route  -2.208     -28.4      +0.036 (fast)  0         0 (router)  see sign-off row
signoff_second    aae40ba  sign-off      -3.062     -67.7      +0.038 (fast)  0         0           705,121 / 48,937
groute_pipe3      1bd481a  global route  -1.492     -11.1      +0.053 (fast)  0         not run     714,928 / 50,023
groute_adj        1bd481a  global route  -1.466     -16.8      +0.050 (fast)  0         not run     715,908 / 50,058
groute_pipe4      e47cb6f  global route  -0.992     -1.76      +0.051 (fast)  0         not run     718,559 / 50,293
groute_pipe       e47cb6f  global route  -0.206     -0.274     +0.051 (fast)  0         not run     718,043 / 50,220
groute_third      e326575  global route  -0.478     -0.960     +0.046 (fast)  0         not run     716,652 / 50,100
route_third       e326575  detail route  +0.891     0.00       -0.043 (fast)  0         0 (router)  see sign-off row
signoff_third     e326575  sign-off      +0.625     0.00       -0.038 (fast)  0         0           716,984 / 50,161
signoff_fourth    8fce665  sign-off      +0.479     0.00       -0.000 (fast)  0         0           721,868 / 50,413
signoff_eco       27088d2  timing ECO    -0.184     -0.191     not read       0         0 (router)  not kept
eco_trial         6b8d362  timing ECO    +0.503     0.00       -0.049 (fast)  0         0 (router)  not kept
groute_fifth      552845e  global route  -0.264     -0.737     +0.107 (fast)  0         not run     not kept
route_fifth       754c9c5  sign-off      +0.376     0.00       +0.042 (fast)  0         0           715,088 / 49,993
groute_sixth      97385c7  global route  +0.052     0.00       +0.073 (fast)  0         not run     not kept
signoff_sixth     97385c7  sign-off      +0.823     0.00       +0.021 (fast)  0         0           699,366 / 47,878
signoff_seventh   ec56337  sign-off      +0.823     0.00       +0.021 (fast)  0         0           699,366 / 47,878
revision_b_first  2a2b788  sign-off      +0.447     0.00       +0.019 (fast)  0         0           700,064 / 47,949
release_1_0_a     e4067f2  sign-off      +0.820     0.00       +0.037 (fast)  0         0           699,649 / 47,858
release_1_0_b     e4067f2  sign-off      +0.180     0.00       +0.033 (fast)  0         0           700,269 / 47,923
repeat_a          63fab9b  timing ECO    +0.820     0.00       +0.037 (fast)  0         0 (router)  equal to release_1_0_a
ecofix            ab3f012  timing ECO    +0.821     0.00       +0.036 (fast)  0         0 (router)  release_1_0_a's route.odb
eco1_edit_a       5a7ccc4  ECO 1 edit    -2.132     not kept   not run        11,613    not run     1,816 added, 9 removed
eco1_edit_b       5a7ccc4  ECO 1 edit    -9.399     not kept   not run        33,677    not run     1,816 added, 9 removed
eco1_edit_a3      73873e9  ECO 1 edit    -3.061     not kept   not run        13,380    not run     1,442 added, 9 removed
release_1_0_1_a   0d2de9e  sign-off      +0.824     0.00       +0.027 (fast)  0         0           698,669 / 47,803
release_1_0_1_b   0d2de9e  sign-off      +0.248     0.00       +0.032 (fast)  0         0           699,353 / 47,887
eco1_taps_a       93620a8  ECO 1 edit    -0.925     not kept   not run        13,156    not run     1,801 added, 9 removed
eco1_d04_a        93620a8  ECO 1 edit    -1.385     not kept   not run        3,001     not run     1,801 added, 9 removed
eco1_d035_a       93620a8  ECO 1 edit    -0.729     not kept   not run        50        not run     1,801 added, 9 removed
eco1_a            93620a8  ECO 1 edit    -0.974     not kept   not run        43        0 (router)  1,801 added, 9 removed
eco1_a            93620a8  ECO 1 route   not timed  not timed  not timed      n/a       11 stopped  416 + 6 diodes, time limit
eco1_b            93620a8  ECO 1 edit    -2.817     not kept   not run        6,447     not run     1,801 added, 9 removed
eco1_ant_a        dd72e47  ECO 1 edit    -0.974     not kept   not run        43        5,769,781   488 diodes on global route
eco1_ant_b        dd72e47  ECO 1 edit    -3.447     not kept   not run        0         5,942,630   258 diodes on global route
eco1_ant2_a       15ae85e  ECO 1 edit    -0.974     not kept   not run        43        964 stop    488 diodes on global route
eco1_ant2_b       15ae85e  ECO 1 edit    -3.447     not kept   not run        0         723 stop    258 diodes on global route
eco1_a20          f5340ab  ECO 1 edit    -6.833     not kept   not run        not run   not run     two windows, both north
eco1_gr_clock     f5340ab  ECO 1 groute  not timed  not timed  not timed      0         not run     clock wires routed again
eco1_clock_a      d07ff83  ECO 1 edit    -0.974     not kept   not run        3         0 (router)  1,801 added, 9 removed
eco1_clock_a      d07ff83  ECO 1 route   not timed  not timed  not timed      n/a       0 (router)  351 diodes, 2 rounds, 18 min
eco1_clock_a      d07ff83  ECO 1 eco     -17.233    -870.16    -1.944 (fast)  n/a       97,855      3,063 moved in round 1
eco1_clock_b      d07ff83  ECO 1 edit    not kept   not kept   not run        0         2,282 stop  1,801 added, 9 removed
eco1_gr_it10      a8718f8  ECO 1 groute  not timed  not timed  not timed      1,344     not run     10 rounds, demand 448,688
eco1_gr_it50      a8718f8  ECO 1 groute  not timed  not timed  not timed      0         not run     50 rounds, demand 496,777
eco1_grx_base     d07ff83  ECO 1 groute  +0.013     0.00       not run        0         not run     1.0.1 without the patch
eco1_grx_it20     d07ff83  ECO 1 groute  -28.634    -1,324.93  not run        62        not run     20 rounds, 310 detoured
eco1_grx_it50     d07ff83  ECO 1 groute  -27.658    -1,380.17  not run        0         not run     50 rounds, 283 detoured
eco1_grx_crit30   d07ff83  ECO 1 groute  -19.583    -1,111.07  not run        6         not run     30% critical, 275 detoured
eco1_grx_cugr     d07ff83  ECO 1 groute  -16.899    -516.96    not run        762       not run     other router, 356 detoured
eco1_win2_a       13c3a9a  ECO 1 groute  -23.871    -462.53    not run        0         not run     two windows, 123 detoured
eco1_grp_a        13c3a9a  ECO 1 groute  -54.255    -3,108.69  not run        4,503     not run     one engine per window
eco1_rrep_a       26bd841  ECO 1 groute  -45.280    not kept   not run        1,565     not run     1,800 moved by the repair
eco1_rrep2_a      efd2c5a  ECO 1 groute  -22.385    -2,342.29  not run        0         not run     562 moved, 25 rebuffers
eco1_best_a       d07ff83  sign-off      -17.233    -870.3     -1.944 (fast)  n/a       0           ECO 1 on A, no timing ECO
eco1_keep_a       b621a10  ECO 1 edit    -0.974     not kept   not run        43        0 (router)  clock wires kept, skew 0.615
eco1_keep_a       b621a10  ECO 1 route   not timed  not timed  not timed      n/a       11 stopped  416 + 6 diodes, time limit
eco1_keep_b       b621a10  ECO 1 edit    -3.447     not kept   not run        0         257 stop    clock wires kept
repeat_101        0d2de9e  timing ECO    +0.824     0.00       +0.027 (fast)  0         0 (router)  A and B equal to release 1.0.1
eco1_gatesim_b    b621a10  gate-level    not timed  not timed  not timed      n/a       n/a         24 of 24 on B's patch
eco1_keep2_b      850ee82  ECO 1 edit    -3.447     not kept   not run        0         132 limit   stage time limit, 15 iter.
eco1_adjgr_a      850ee82  ECO 1 groute  -29.120    -1,141.28  not run        0         not run     B's reserves on A
eco1_adj_a        850ee82  ECO 1 edit    -0.974     not kept   not run        0         2 limit     B's reserves on A
eco1_try_b        ec400a9  ECO 1 place   -8.988     not kept   not run        not run   not run     trial: shift in load cycle
eco1_keepsta_a    cc1112f  ECO 1 edit    -25.102    -1,108.58  +0.013 (fast)  43        0 (router)  extracted, clocks kept
eco1_grtargets_a  0994404  ECO 1 groute  -9.539     -711.85    not run        0         not run     A, patch at its targets
eco1_gr_centre_b  0994404  ECO 1 groute  -19.038    -516.06    not run        0         not run     B, around targets' centre
eco1_gr_b5        8b6776b  ECO 1 groute  -4.370     -204.42    not run        0         not run     B, B's smaller reserves
eco1_gr_b5eco     8b6776b  ECO 1 groute  -4.752     -213.83    not run        0         not run     B, the stage's reserves
eco1_gr_b5flow    8b6776b  ECO 1 groute  -15.519    -572.49    not run        705       not run     B, the flow's reserves
eco1_targets_a    0994404  ECO 1 edit    -5.432     not kept   not run        0         6,775 stop  A at its targets, make
eco1_res_b        8b6776b  ECO 1 edit    -3.447     not kept   not run        0         0 (router)  B, stage's reserves, make
eco1_res_b        8b6776b  ECO 1 route   -6.081     -312.82    +0.011 (fast)  n/a       0 (router)  antennas, then extracted
eco1_spread_a     e6c7e79  ECO 1 edit    -6.353     not kept   not run        0         13,604      stopped; GR est. -9.398
eco1_lock_b       212668f  timing ECO    -0.050     -0.10      +0.032 (fast)  not kept  13,409      release locked, stopped
eco1_lockres_b    212668f  timing ECO    -0.050     -0.10      +0.032 (fast)  not kept  11,355      ECO reserves, stopped
eco1_full_b       212668f  timing ECO    -0.050     -0.10      +0.032 (fast)  0         0 (router)  full route, antennas open
eco1_repeat_b     e61fc78  timing ECO    -0.050     -0.10      +0.032 (fast)  0         0 (router)  repeat, stopped by error
eco_same_a        f6ceb4d  timing ECO    +0.824     0.00       +0.027 (fast)  0         0 (router)  DEF same as release 1.0.1
eco1_ckpt_b       9ee4a60  timing ECO    -0.050     -0.10      +0.032 (fast)  0         0 (router)  checkpoint; antennas 3
eco1_pins_a       61806b6  ECO 1 edit    -8.327     not kept   not run        0         1,755 stop  0.30 pins/um2, stopped
eco1_wires_a      e61fc78  ECO 1 place   -1.765     -110.20    not run        not run   not run     DPL-0036 on 20 cells
rebuild_101_a     ea084cc  sign-off      +0.824     0.00       +0.027 (fast)  0         0           698,669 / 47,803
rebuild_101_b     ea084cc  sign-off      +0.248     0.00       +0.032 (fast)  0         0           699,353 / 47,887
clk_nominal_101   ea084cc  clock check   not timed  not timed  not timed      n/a       n/a         skew 0.566 A, 0.565 B
clk_signoff_101   ed2b649  clock check   not timed  not timed  not timed      n/a       n/a         skew 0.543 A, 0.545 B
views_101         ed2b649  views         not timed  not timed  not timed      n/a       n/a         B lists 769 moved cells
sta1651_101       ed2b649  parasitics    not timed  not timed  not timed      n/a       n/a         no STA-1651, 289 diodes
release_101_make  c06e8aa  release run   +0.824     0.00       +0.027 (fast)  0         0           A; B +0.248, both PASS
eco1_make_b       ea084cc  ECO 1 edit    -3.447     not kept   not run        0         0 (router)  B by make, same routes
eco1_rrep_b       ea084cc  ECO 1 place   -0.044     not kept   not run        0         not run     GR repair; DPL-0036 on 1
antenna_a         812482f  final         +0.801     0.00       +0.028 (fast)  0         0 (router)  49,071 cells, 1,557 diodes
sram_try_a        812482f  detail route  not timed  not timed  not timed      not read  0 (router)  A_ADDR[9] 230.8 to 62.0
antenna2_a        b25bc9a  sign-off      +0.801     0.00       +0.040 (fast)  0         0           705,626 / 49,076
antenna2_b        b25bc9a  sign-off      +0.405     0.00       +0.040 (fast)  0         0           706,273 / 49,149
================  =======  ============  =========  =========  =============  ========  ==========  ==========================

The clock tree runs time func with propagated clocks and placement parasitics, and the global route run with global-route parasitics. From ``groute_rc`` on, the estimates use wire capacitance fitted to sign-off's extraction, and the runs from ``groute_rc`` to ``groute_nowire`` are in the record "Wire capacitance and the two new register stages". ``route_second`` and ``signoff_second`` ran as one ``make signoff`` from a clean checkout (record "Second routed pass, from a clean checkout"); ``groute_final`` is its global route. The runs from ``groute_pipe3`` to ``groute_pipe`` are in the record "Pipelined multipliers, a new outline and the BIST gate-level failure"; they ran with uncommitted flow changes on top of the named commit, each of which is in commit e326575, and ``groute_pipe`` is its flow. ``groute_third``, ``route_third`` and ``signoff_third`` ran as one ``make signoff`` from a clean checkout of e326575 (record "Third routed pass, from a clean checkout"). ``signoff_fourth`` is one ``make signoff`` from a clean checkout of 8fce665, and ``signoff_eco`` the ECO stage and sign-off on that build (record "Fourth routed pass and its ECO"). The detailed route and ECO rows are the flow's own timing with the platform's nominal extraction, and the sign-off row is the command's, with its slow-corner wires. ``route_chan`` was routed before its global and detailed route read the port budgets with the tree built (``runs/route.rst``). The ``cts_trunk`` run used the earlier floorplan of ``place_repair``. The runs between ``place_repair`` and ``place_chan`` are in the record "Routing capacity of the channels". The runs from ``eco_trial`` on are in the record "Closure of revision A". ``eco_trial`` ran the ECO stage on the routed database of ``signoff_fourth``. ``groute_fifth`` and ``route_fifth`` are the flow of 552845e without its tie sharing, with the ECO stage of 754c9c5 and a sign-off run on its views. ``groute_sixth`` and ``signoff_sixth`` ran as one ``make signoff`` from a clean clone of 97385c7, whose ECO and extraction scripts were brought to fb31120 before those stages ran. ``signoff_seventh`` is one ``make signoff`` from a clean clone of ec56337, the first with SIGNOFF PASS. From ``eco_trial`` on, the ECO rows are the flow's own extraction made as sign-off makes it. ``revision_b_first`` is revision B built by its script from the final database of ``signoff_seventh`` and signed off under a copy of its configuration that points at that build (record "Revision B from A's final database"). ``release_1_0_a`` and ``release_1_0_b`` are release 1.0, both revisions built from one checkout (record "Release 1.0"). ``repeat_a`` is a clean clone of 63fab9b built to its ECO stage and compared stage by stage with release 1.0's build, and ``ecofix`` the timing ECO stage with its route fixes on that build's routed database (records "Repeatability of revision A's build" and "Detailed routes of the timing ECO"). ``eco1_edit_a``, ``eco1_edit_b`` and ``eco1_edit_a3`` are the functional ECO of release 1.1 on the release 1.0 databases, stopped in their detailed route, with setup on the placement estimate (record "Release 1.1 ECO"). ``release_1_0_1_a`` and ``release_1_0_1_b`` are release 1.0.1, both revisions built from one clean clone of 0d2de9e (record "Release 1.0.1"). ``eco1_taps_a``, ``eco1_d04_a`` and ``eco1_d035_a`` are attempts 10, 17 and 18 of the record "Release 1.1 ECO" on release 1.0's database of A, with the global route's overflow under the flow's reserves for the first two and under the ECO's for the third; ``eco1_a`` and ``eco1_b`` are the functional ECO stage as committed on release 1.0.1's databases, run by make in that build's checkout, and the ``eco1_ant`` runs the same with its antenna repair on the global route, stopped in their detailed route (DRC column: the router's violations when stopped). ``eco1_clock_a`` and ``eco1_clock_b`` route the clock nets again too; A's ECO row is the extraction before its first round, which was stopped in its detailed route. ``eco1_gr_clock``, ``eco1_gr_it10`` and ``eco1_gr_it50`` are global routes alone of A's placed ECO database, the last two at 1 thread. ``repeat_101`` is a second build of release 1.0.1 from a clean clone, compared stage by stage (record "Repeatability of revision A's build"); its row gives the flow's own figures after A's ECO round. ``eco1_gatesim_b`` is sign-off's gate-level group on the netlist of B's placed ECO database (record "Release 1.1 ECO"). ``eco1_keep2_b`` is B's edit stage by make until its time limit, ``eco1_adjgr_a`` a global route alone and ``eco1_adj_a`` the edit stage by its scripts on A with B's reserves, and ``eco1_try_b`` the placement of an uncommitted trial patch on B's database (record "Release 1.1 ECO"). ``eco1_keepsta_a`` is the extraction of ``eco1_keep_a``'s routed edit database as the timing ECO stage makes it, and ``eco1_grtargets_a`` to ``eco1_gr_b5flow`` are global routes alone of placed ECO databases, each with its placement estimate's repair, outside make (same record). ``eco1_targets_a`` and ``eco1_res_b`` are the edit stage by make in release 1.0.1's checkout, and ``eco1_spread_a`` the edit stage by its scripts outside make; their WNS is the placement estimate's, and ``eco1_res_b``'s route row is the timing ECO stage's extraction after the antenna stage (same record). ``eco_same_a`` is release 1.0.1's timing ECO of A run again with a later script. ``eco1_lock_b``, ``eco1_lockres_b``, ``eco1_full_b``, ``eco1_repeat_b`` and ``eco1_ckpt_b`` are the timing ECO stage by its scripts outside make on ``eco1_res_b``'s routed database, and ``eco1_pins_a`` and ``eco1_wires_a`` the edit stage by its scripts (the latter's WNS and TNS are its repair's, before the failed legalization); the first two ran with parts of commit 212668f (the locked release cells, then its reserves as well), and their WNS, TNS and hold are the first round's repair on the extraction before legalization, with the incremental global route reported congested (same record). ``rebuild_101_a`` and ``rebuild_101_b`` are release 1.0.1's databases built again from a clean worktree of ea084cc and signed off by ``make signoff_a signoff_b`` of ed2b649, ``clk_nominal_101`` and ``clk_signoff_101`` the own clock check before and after it extracted as sign-off does, ``views_101`` ``make views`` on those databases, ``release_101_make`` the release runs of both configurations by ``make release`` of c06e8aa, ``sta1651_101`` a read of A's round-0 extraction into its routed database with the diodes connected, ``eco1_make_b`` B's edit and antenna stages by ``make eco1_b`` on those databases, and ``eco1_rrep_b`` B's edit stage with ``ECO_ROUTE_REPAIR`` outside make, whose WNS is the global route's estimate after repair (records "Clock check at sign-off's parasitics" and "Release 1.1 ECO"). ``antenna_a`` is revision A built with a diode at every untied SRAM input, its WNS and hold the flow's own after the timing ECO. ``sram_try_a`` is the repair of SRAM inputs by ``flow/sram_diodes.tcl``, run outside make on ``antenna_a``'s ECO database, and ``antenna2_a`` and ``antenna2_b`` are both revisions built with it by ``make revision_b`` in a clean worktree of b25bc9a and signed off with ``--record`` (record "Antennas at the SRAM inputs").
