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

So the macro's own wire alone gives a ratio of 81, 41% of the limit, before any of the route is counted. The flow repairs a net once its own ratio passes 70% of the limit (``-ratio_margin 30``), which leaves up to 140, and 140 plus 81 is 221. The figure of 222 fits this reading. The kit's antenna deck passes most such nets too, because it lets a driver protect a gate even where only a higher metal joins them.

Of the ten macros' 3,000 inputs, 1,704 are tied (write masks, ``*_DLY``, the two-port macros' unused port-B data and enables). Their tie cell's drain, 0.30 um2 (``sg13g2_tielo``) or 0.39 um2 (``sg13g2_tiehi``), joins the net on Metal1, and the deck counts any diffusion over 0.16 um2 that the metal joins as protection. The other 1,296 inputs are driven through routed nets whose driver may join only on a higher metal.

Fix
---

- The global route stage puts an ``sg13g2_antennanp`` in the first row in front of every untied SRAM input, after its timing and hold repairs and before its last incremental route (``flow/global_route.tcl``, section "SRAM input diodes"). Placed after the repairs, no buffer stands between a diode and its pin. Legalization moves every other cell that it needs to.
- The timing ECO takes the diodes off their nets while it repairs and puts each back on the net of the nearest pin. It now compares pin positions and considers input pins only. It used to compare cell origins, and an SRAM's origin lies hundreds of microns from its pins, so an SRAM's diode could have gone back to another pin's net.
- A new own check, ``make check_antennas_gds``, runs a copy of the kit's antenna deck, made at run time, that counts a driver or diode only from the metal that joins it and reads the macros' metal and gates from the GDS (``tests/antenna/antenna.mk``). A cumulative metal ratio up to 220 stands, as the customer allows against the limit of 200. Any other item fails. The check runs first on a one-inverter layout whose input joins 60 um2 of Metal3 (``tests/cases/antenna_long_wire.py``), and it must fail there at a ratio of 249.0. It did, and CI runs that case. The check runs on the final GDS in ``make own_checks_final`` and ``make own_checks_final_b``, and it takes over half an hour on the full layout.

Runs
----

Revision A was built with the fix by ``make revision_b THREADS=8`` in a clean worktree of 812482f, on stages up to the clock tree that make of 6d75ae9 had built in the same folder, since their scripts did not change (run ``antenna_a``). The stage placed 1,296 diodes, legalization moved other cells 0.7 um on average, and the global route ended without overflow at +0.013 ns of setup and +0.056 ns of hold at the fast corner. The detailed route reached 0 violations, and its three antenna rounds found 33, 1 and 1 violations by ``check_antennas``. The timing ECO then ran one round, and the final database reads:

==========================  ===================  ==================
Figure                      Release 1.0.1 (A)    ``antenna_a``
==========================  ===================  ==================
Setup, slow corner (ns)     +0.824               +0.801
Hold, fast corner (ns)      +0.027               +0.028
Standard cells              47,803               49,071
Antenna diodes              289                  1,557
==========================  ===================  ==================

The slacks are the flow's own, on its extraction made as sign-off makes it. The diodes raise the placed size to 49,071 cells, inside the plan's 48,300 within 1,000.

The strict deck ran on a GDS streamed from the routed database, before the timing ECO, in 12 minutes. It found one gate over the limit:

::

    FAIL Ant.b_Metal4 at (1281.585, 588.55): ratio 231.1
    FAIL Ant.b_Metal4 at (1281.585, 590.15): ratio 231.1

The gate lies inside ``u_asc1.u_macro``, 46 um below its pin edge, under the address pins ``A_ADDR[10]`` (x = 1281.04 um) and ``A_BIST_ADDR[10]`` (x = 1281.55 um), which both have their diode. The ratios of the item show how the net was routed. Metal2 gives 62.7, about the macro's own wire, and Metal3 5.0. Metal4 gives 162.4, and the gate meets a diode or driver only once Via4 and Metal5 join. So the route leaves the pin by a long Metal4 run and reaches its diode over Metal5, and the diode protects nothing below Metal5. A diode beside the pin is not enough on its own. The pin's wire must reach the diode below the layer that carries the long run.

The strict deck on the final GDS, by ``make check_antennas_gds`` after its failing case, took 13 minutes and found the same gate at the same ratio, 8 items from Metal4 up, as on the routed database. The check fails, and revision A's layout still breaks the rule on one net. Sign-off of the same database (``signoff run signoff/bistre_mcc.toml -j 6`` of 812482f, not recorded) gave SIGNOFF PASS, 29 checks passed, with +0.801 ns of setup at the slow corner and +0.028 ns of hold at the fast one, and its antenna check passed, as it did on release 1.0.1. The other own checks did not run on this build.

Not run
-------

- Revision B was not built with the fix. The build was stopped in B's shrink stage, so B's GDS was not checked.
- Release 1.0.1's GDS was not built again, so the strict deck has not read the net that the customer measured, and the counts before and after the fix are not compared on this machine.
- Release 1.1's ECO databases were not built.

What is open
------------

The net above must reach its diode below Metal4. Either the diode's connection is routed first, on Metal2 and Metal3, or a net that the strict deck finds gets a diode joined on the layer where its long run starts and is routed again, as a scripted step after the detailed route. Neither has been written or tried.
