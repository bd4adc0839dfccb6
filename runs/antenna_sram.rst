Antennas at the SRAM inputs
===========================

Release 1.0.1's GDS of both revisions breaks the antenna rule on one net, which neither the flow's ``check_antennas`` nor sign-off's antennas check reports. Measured on the GDS with the metal and gates inside the macros, the net into ``u_corr0_0.u_macro/A_BIST_ADDR[7]`` (``net15875``) reads a cumulative ratio of 222 on Metal3 against the technology LEF's limit of 200. That figure comes from the customer's check of a clean checkout of 6d75ae9. Release 1.0.1's GDS was not built again here, so it was not measured on this machine.

Cause
-----

The SRAM views give each input's gate area and the macro's own wire behind it, but the checks count only the wire outside the macro. For ``A_BIST_ADDR[7]`` of the two-port macro the LEF gives:

::

    ANTENNAPARTIALMETALAREA 16.1109 LAYER Metal2 ;
    ANTENNAGATEAREA 0.20085 LAYER Metal2 ;
    ANTENNAMAXAREACAR 81.119741 LAYER Metal2 ;

So the macro's own wire alone gives a ratio of 81, 41% of the limit, before any of the route is counted. The largest in either view is 82.4. The flow repairs a net once its own ratio passes 70% of the limit (``-ratio_margin 30``), which leaves up to 140, and 140 plus 81 is 221. The figure of 222 fits this reading. The kit's antenna deck passes most such nets too, because it lets a driver protect a gate even where only a higher metal joins them.

Of the ten macros' 3,000 inputs, 1,704 are tied (write masks, ``*_DLY``, the two-port macros' unused port-B data and enables). Their tie cell's drain, 0.30 um2 (``sg13g2_tielo``) or 0.39 um2 (``sg13g2_tiehi``), joins the net on Metal1, and the deck counts any diffusion over 0.16 um2 that the metal joins as protection. The other 1,296 inputs are driven through routed nets whose driver may join only on a higher metal.

A diode beside each such input is not enough on its own. The diode counts only from the metal that joins it to the pin, and in a crowded row it can land well to one side. In run ``antenna_a`` the diode of ``u_asc1.u_macro/A_ADDR[9]`` (``net12044``) was legalized 26 um to the east of its pin. The route leaves the pin by a short Metal3 jog and a 160 um Metal4 run up to the central channel, and it reaches the diode only over Metal5. ``check_antennas -verbose`` gives that pin a cumulative ratio of 168.85 on Metal4, with no diode yet joined. That is below the limit of 200 that ``check_antennas`` applies, but above the 138 that the macro's own 62.0 leaves, and together they make 230.8.

Fix
---

- The global route stage puts an ``sg13g2_antennanp`` in the first row in front of every untied SRAM input, after its timing and hold repairs and before its last incremental route (``flow/global_route.tcl``, section "SRAM input diodes"). Placed after the repairs, no buffer stands between a diode and its pin.
- After each detailed route that can change an SRAM input's wire (the route stage, B's antenna stage and every antenna repair of the timing ECO), ``flow/sram_diodes.tcl`` adds the macro's own ratio from the LEF (``ANTENNAMAXAREACAR``) to the largest cumulative ratio that ``check_antennas -verbose`` gives the pin on a metal layer that no diode or driver joins yet. An input above 140, the same 70% of the limit at which ``repair_antennas`` acts, gets one more diode at the nearest free site in front of its pin, with every other cell locked, and its net is routed again. Three rounds at most are made, and every untied input's figure is written to ``reports/*.sram_antennas.rpt``.
- The timing ECO takes the diodes off their nets while it repairs and puts each back on the net of the nearest input pin, comparing pin positions. Cell origins would not do, since an SRAM's origin lies hundreds of microns from its pins.
- The own check ``make check_antennas_gds`` runs a copy of the kit's antenna deck, made at run time, that counts a driver or diode only from the metal that joins it and reads the macros' metal and gates from the GDS (``tests/antenna/antenna.mk``). A cumulative metal ratio up to 220 stands, as the customer allows against the limit of 200. Any other item fails. The check runs first on a one-inverter layout whose input joins 60 um2 of Metal3 (``tests/cases/antenna_long_wire.py``), and it must fail there at a ratio of 249.0. It does, and CI runs that case. The check runs on the final GDS in ``make own_checks_final`` and ``make own_checks_final_b``.

Runs
----

The first fix, the diodes alone, was built by ``make revision_b THREADS=8`` in a clean worktree of 812482f, on stages up to the clock tree that make of 6d75ae9 had built in the same folder, since their scripts did not change (run ``antenna_a``). The global route stage placed 1,296 diodes and ended without overflow at +0.013 ns of setup and +0.056 ns of hold at the fast corner. The detailed route reached 0 violations, and its three antenna rounds found 33, 1 and 1 violations by ``check_antennas``. The strict deck, on the routed and on the final GDS, found one gate over the limit:

::

    FAIL Ant.b_Metal4 at (1281.585, 588.55): ratio 231.1
    FAIL Ant.b_Metal4 at (1281.585, 590.15): ratio 231.1

The gate lies inside ``u_asc1.u_macro``, 46 um below its pin edge. Traced in the final GDS with the deck's layers joined up to Metal4, it has 0.20085 um2 of gate, 12.6 um2 of Metal2 that runs up to the pin of ``A_ADDR[9]`` at x = 1283.08 um, 1.0 um2 of Metal3 and 32.6 um2 of Metal4, and no diffusion. This is the net and route described under "Cause". Sign-off of that database gave SIGNOFF PASS, with its antenna check passed.

The new estimate was then run on ``antenna_a``'s final database. Of the 1,296 untied inputs it put exactly one above 140: ``u_asc1.u_macro/A_ADDR[9]`` at 230.8, the strict deck's net. The next highest read 124.2 (``u_desc1.u_macro/A_DIN[40]``). A trial of the repair on ``antenna_a``'s ECO database, by the procedures outside make, placed a second diode at (1291.2, 680.4) um, routed the net again to 0 violations and brought the pin to 62.0, the macro's own wire alone (run ``sram_try_a``, about 6 minutes).

Both revisions were then built with the committed repair by ``make revision_b THREADS=8`` in a clean worktree of b25bc9a, in the same folder (runs ``antenna2_a`` and ``antenna2_b``). The stages up to the clock tree were kept, and the global route gave the same figures as ``antenna_a``. In A's route stage the three antenna rounds found 33, 1 and 1 violations again, the estimate found ``A_ADDR[9]`` at 230.8 again, and one repair round brought it to 110.5 with no input left above 140. The timing ECO ran one round on A and two on B, and no input rose above 140 in them or in B's antenna stage. The largest figure left on either revision is 124.2.

==========================  ===================  ==================  ==================  ==================
Figure                      Release 1.0.1 (A)    ``antenna_a``       ``antenna2_a``      ``antenna2_b``
==========================  ===================  ==================  ==================  ==================
Setup, slow corner (ns)     +0.824               +0.801              +0.801              +0.405
Hold, fast corner (ns)      +0.027               +0.028              +0.040              +0.040
Placed cells                47,803               49,071              49,076              49,149
Antenna diodes              289                  1,557               1,563               1,624
Strict deck                 not run              1 gate at 231.1     0 items             0 items
==========================  ===================  ==================  ==================  ==================

The slacks of ``antenna_a`` are the flow's own, on its extraction made as sign-off makes it, and the others sign-off's. The strict deck took 12 minutes on each final GDS, after its failing case (``make check_antennas_gds``):

::

    PASS antennas: no item over 220 in 31 categories of .../layout.lyrdb, 0 stand

Sign-off with ``--record`` gave SIGNOFF PASS on both configurations, 28 checks passed on A and 29 on B, and the release runs (``signoff run --release``) gave SIGNOFF PASS with 29 passed on A and 30 on B, their record check within 2% of the new figures. All ran in the worktree, which has no lock folder beside it, so the lock check was not applicable there. B moved 746 cells and removed none (1.5%) by sign-off's count, and 808 by the project's own count after the strip's placement. ``make own_checks_final`` and ``make own_checks_final_b`` passed every check on both: scan shift, four-state, reset, clock, floorplan and the strict deck. The hand-off views were made by ``make views``, and B's list of moved cells, final database against A's, holds 815 (1.66%). The final stage's pictures of both layouts are ``runs/layout_a_1_0_2.png`` and ``runs/layout_b_1_0_2.png``.

In A's final database the worst setup path is still an SRAM read (``u_asc1.u_macro/A_DOUT[62]``, +0.801 ns) and the worst hold path an SRAM data input (``u_asc0.u_macro/A_DIN[13]``, +0.040 ns at the fast corner). Against release 1.0.1, setup is 0.023 ns lower on A and 0.157 ns higher on B, and hold at the fast corner is 0.013 and 0.008 ns higher.

Sign-off's antennas check
-------------------------

Sign-off 1.6d's ``antenna`` check (``signoff run signoff/bistre_mcc.toml --only antenna``) passed ``antenna_a``'s final database, in which the strict deck reads 231.1, with "0 nets break an antenna rule". It runs ``check_antennas``, which reads an SRAM's gate areas but not the macro's own ratio, so the row ``antennas_in_macros`` stays in ``signoff/pending`` and the own check stands in for it.

Not run
-------

- Release 1.0.1's GDS was not built again, so the strict deck has not read the net that the customer measured, and the counts before and after the fix are not compared on this machine.
- Release 1.1's ECO databases were not built.
