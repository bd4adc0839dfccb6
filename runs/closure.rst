Closure of revision A
=====================

The fourth routed pass (``signoff_fourth``, commit 8fce665) met setup by 0.479 ns but missed by small amounts in several classes, and its ECO round made the design worse. This record takes each class to its cause and gives the fix, then the passes that test them: ``route_fifth``, a flow run on the fixes before tie sharing, and ``signoff_sixth``, one ``make signoff`` from a clean checkout.

ECO stage
---------

The ECO round on the fourth pass (``signoff_eco``) lost setup from +0.479 to -0.184 ns on ``u_rotator0`` ``last_y[13]`` to ``low_q[23]``. The register's output net had 5 loads and 4 antenna diodes. The timer counts diodes as loads (sign-off does not), so ``repair_design`` saw a fanout of 9 and put a size-1 buffer on the net, which then drove 133 fF at 0.84 ns of slew::

     2  116.3238    0.3862    0.6361    3.0344 ^ u_rotator0.last_y[13]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
     8  132.9200    0.8416    0.8009    3.8352 ^ fanout17060/X (sg13g2_buf_1)

The new ``A_BIST_ADDR[7]`` slews of 0.879 ns on both ``desc`` banks came from the same repair, and the 9 open clock nets from clock buffers added before the incremental global route started, so the router had no guides for them. The repair also ran on sign-off's parasitics with no estimate for the nets that it created, so every new net looked wireless.

The ECO stage was rewritten:

- it extracts the routed database itself, in a session of its own, as sign-off's parasitics step does (the kit's pattern rules, the cut resistances that step sets, and capacitance times 1.12 at the slow corner and 0.88 at the fast one). On the fourth pass this gave sign-off's figures exactly: setup +0.479 ns, hold +0.127 ns slow and -0.000 ns fast, 2 slews, 1 capacitance, 1 fanout;
- the placement estimate lies under the extraction, so a net that the repair makes or changes carries an estimate;
- every edit, clock buffers included, is made inside the incremental global route, and every net of a new, resized or moved cell loses its wires before the route ends;
- unchanged cells are locked, except within 5 um of a changed cell;
- the diodes leave their nets while ``repair_design`` runs and return to the net of the pin beside them;
- a driver still over a slew or capacitance limit after ``repair_design`` is sized up within its kind or gets a size-8 buffer;
- clock leaves are added only where a register's clock slew passes 0.15 ns at the slow corner;
- it repeats, at most twice, until its own extraction shows no miss, and reports timing on that extraction before the views are written.

Hold
----

Sign-off read -0.08 ps at the fast corner on ``beat_data[18]`` to ``u_asc1`` ``A_DIN[18]``, where global route had kept a margin of 0.12 ns. The same path at global route and after extraction:

=============================================  ============  ==========
Fast corner, ns                                Global route  Extracted
=============================================  ============  ==========
Clock at ``beat_data[18]``                     1.075         0.881
Clock-to-output and buffer                     0.468         0.400
Clock at ``A_CLK``, after pessimism removal    1.019         0.891
Library hold time                              0.294         0.339
Slack                                          +0.181        0.000
=============================================  ============  ==========

Global route put 0.186 pF on the register's output net against 0.116 pF extracted, and placed the clock 0.19 ns later at the register and only 0.13 ns later at the macro. So hold on these pins is repaired on the extraction, in the ECO, with a margin of 0.03 ns: after the ECO only the nets that it reroutes can change, and the round repeats if the extraction still shows a miss.

Slew, capacitance and fanout
----------------------------

The two ``u_desc0`` address pins (0.610 and 0.602 ns against 0.595 ns) are driven by ``o21ai_1`` gates of the drain over about 200 um. Placement and global route had repaired them to the limit with margins of 0 and 15%, and the detailed route added the rest. Placement now keeps a slew margin of 30% and global route 20%, which targets 0.42 and 0.48 ns on the macro pins and still leaves the standard cells' limit of 2.5 ns nearly untouched, and the ECO sizes up or buffers whatever the extraction still shows. ``place13584`` (310.2 fF) was a size-1 buffer; the ECO's sizing took its kind of miss to size 2.

``clock_trunk_u_correlator_u_gate_3`` drove 9 loads because the trunk splitter passed 63 loads to 8 split buffers, which with the next trunk buffer made 9. It now splits by levels, so every load of a trunk net sits the same number of levels down and no net has more than 8 loads besides its diodes.

Clock slew, skew and the north strip
------------------------------------

The 172.84 ps of clock slew were on three registers in the north strip about 900 um from their tap at the top of V2. The strip's far ends held 1,763 cells of the fourth pass at placement, of which 359 had nets longer than 300 um. The floorplan now puts hard placement blockages over the strip beyond 200 um of V1 and V2, and keeps the full-width 30% cap that the floorplan check looks for. The two balance pads that reached the strip (``clock_pad_424`` and ``clock_pad_425``) were legalized outside it by the clock tree stage and pushed in by the legalization after the repair of global routing, 15 um up. Every clock cell is now fixed in place once the tree is balanced.

The own skew of 0.675 ns ran from ``u_corr0_0``'s clock pins (1.879 ns, slow corner) to ``offsets0[103]`` (2.554 ns). The registers alone spread from 2.119 to 2.554 ns and the banks' clock pins sat at 2.036 to 2.090 ns. The lead that the tree builds was 0.3 ns, and the SRAM paths that it serves had, in the fourth pass with sign-off's parasitics:

==============  ================  ==============  ====================  ==================
Macros          Clock pin, slow   Read setup      Read setup without    Input hold, fast
                (ns)              (ns)            the lead (ns)         (ns)
==============  ================  ==============  ====================  ==================
``asc``         2.065 to 2.068    0.934           about 0.63            0.000
``desc``        2.111 to 2.130    0.782           about 0.48            0.081
``corr``        1.936 to 1.959    3.263           about 2.9             0.016
==============  ================  ==============  ====================  ==================

The column without the lead takes 0.3 ns off each read slack and is an estimate, not a run. At the fast corner the lead had gone: ``u_asc1``'s clock pin arrived 0.034 ns after the register that drives its ``A_DIN[18]``, because the register branches carry most of the delay cells, so the lead does not serve the input hold there and hold buffers do. The read paths do not need 0.3 ns and the input hold is repaired anyway, so the lead is now 0.2 ns, which with the strip's far registers gone keeps every sink, the SRAM clock pins included, inside the 0.6 ns window. The own check still counts every sink.

Size
----

The plan's section on sizing now derives the size from the synthesized units and the cells that the flow adds (run record "Size by unit and by flow step"), and the floorplan check compares the routed database with it. Tie cells of one kind within 10 um are now shared, up to 8 loads each: placement merged 2,161 of 5,707 tie cells.

With the lead at 0.2 ns, the sixth pass (``signoff_sixth``, the flow's final extraction) gives:

==============  ================  ==============  ==================
Macros          Clock pin, slow   Read setup      Input hold, fast
                (ns)              (ns)            (ns)
==============  ================  ==============  ==================
``asc``         2.180 to 2.196    0.826           0.021
``desc``        2.165 to 2.189    0.885           0.177
``corr``        2.015 to 2.140    3.371           0.084
==============  ================  ==============  ==================

Runs
----

``eco_trial`` ran the new ECO stage on the fourth pass's routed database before the placement estimate and the sizing of the remaining misses were added. Its extraction matched sign-off, and its first round showed why both were needed: the repaired nets carried no wire, so the round ended with more hold and slew misses than it started with.

``route_fifth`` is the flow of commit 552845e without the tie sharing, built to the routed database, with the ECO stage of 754c9c5 and a sign-off run on its views. The ECO's rounds stopped on EST-0104 twice on the way, which 9ffac86 and 754c9c5 fixed.

``signoff_sixth`` is one ``make signoff`` from a clean clone of 97385c7. Commits up to fb31120 reached its checkout before the stage that they change ran (the ECO stage, the extraction's file name); they change no earlier stage. Its verdict was SIGNOFF FAIL only because its checkout still listed slack, electrical and clocks as pending, and all three passed. ``signoff_seventh`` is one ``make signoff`` from a clean clone of ec56337, with the pending list empty. It repeated every figure of ``signoff_sixth`` exactly (same thread count) and gave SIGNOFF PASS, 29 checks passed and the rest not applicable, with every own script passing: scan shift through all eight chains, four-state after reset, insertion 2.524 ns, skew 0.565 ns and clock slew 0.068 ns, utilization 49.6%, no clock cell in the strip, 47,878 cells against the planned 48,300. It took 55 minutes to the routed database, 37 for the ECO and the GDS, 29 in the sign-off command.

ECO rounds, flow's extraction (ns, counts of misses):

=================  ======  ==========  =========  =========  ===========  ====  ======
Run                Round   Setup slow  Hold slow  Hold fast  Slew misses  Cap.  Fanout
=================  ======  ==========  =========  =========  ===========  ====  ======
``eco_trial``      before  +0.479      +0.127     -0.000     2            1     1
``eco_trial``      1       +0.503      +0.043     -0.049     3            1     0
``route_fifth``    before  +0.374      +0.021     -0.025     6            1     0
``route_fifth``    1       +0.392      +0.088     +0.021     1            0     0
``route_fifth``    2       +0.376      +0.095     +0.042     0            0     0
``signoff_sixth``  before  +0.819      -0.004     -0.057     9            0     0
``signoff_sixth``  1       +0.826      +0.107     +0.011     0            0     0
``signoff_sixth``  2       +0.823      +0.111     +0.021     0            0     0
=================  ======  ==========  =========  =========  ===========  ====  ======

Before and after, sign-off's figures:

==============================  ==================  ==================  ==================
Figure                          ``signoff_fourth``  ``route_fifth``     ``signoff_sixth``
==============================  ==================  ==================  ==================
Setup, slow (ns)                +0.479              +0.376              +0.823
Hold, fast (ns)                 -0.000              +0.042              +0.021
Slew, capacitance, fanout       2, 1, 1 misses      none                none
Clock slew, typical (ps)        172.84              77.7                68.0
Own skew, slow (ns)             0.675               0.576               0.565
Clock cells in the strip        2                   0                   0
Cells in the strip, routed      not counted         609                 600
Placed cells                    50,413              49,993              47,878
Cell area (um2)                 721,868             715,088             699,366
Wire (m)                        3.032               2.890               2.815
Verdict                         FAIL                FAIL (stale rows)   FAIL (stale rows); PASS in ``signoff_seventh``
==============================  ==================  ==================  ==================

The setup gain of the sixth pass over the fifth comes with the tie sharing, and this record does not separate it from run-to-run spread. Worst paths of ``signoff_sixth`` (sign-off's reports):

==========  =====  =======  =======  ===========================================================
Mode        Check  Corner   Slack    Path
==========  =====  =======  =======  ===========================================================
func        setup  slow     +0.823   ``u_phase.step[1]`` to ``u_phase.engine[1].x[22]``
func        hold   fast     +0.021   ``beat_data[20]`` to ``u_asc0`` data input
scan_shift  setup  slow     +11.835  ``rst_n`` to the BIST clock gate
scan_shift  hold   fast     +0.043   ``u_config.offsets[104]`` to ``offsets0[109]``
bist        setup  slow     +0.823   as func
bist        hold   fast     +0.021   as func
==========  =====  =======  =======  ===========================================================

Hold in every mode, ``signoff_sixth`` (ns): func and bist +0.111 slow, +0.084 typical, +0.021 fast; scan_shift +0.111, +0.091, +0.043.

What went unchecked: the ECO's fanout count leaves diodes out as sign-off does, but its repair_design runs with the diodes off their nets, so a net whose diodes alone push its capacitance over the limit would be caught only by the sizing step. The moved-cell count of revision B is not measured here.
