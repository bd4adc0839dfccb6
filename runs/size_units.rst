Size by unit and by flow step
=============================

The fourth routed pass placed 50,413 cells at ``CORR_WIDTH`` 10 against the specification's estimate of about 30,000. These runs measured where the cells come from, to correct the planned size in the plan's section on sizing.

Runs
----

- ``size_flat``: the flow's synthesis script on the frozen RTL (e47cb6f) at widths 10, 12 and 16, the width given by parameter override. Width 10 gave 36,491 cells, line for line the statistics of the release build and sign-off's ``synth_cells``; 12 gave 38,930 and 16 gave 43,297.
- ``size_units``: the same script with its flatten steps left out, so that Yosys maps each module on its own, at widths 10 and 12. The units add up to 38,396 cells at width 10, 1,907 (5.2%) more than the flat netlist without its two tie cells, with the same 4,374 flops. Two runs of the rotators, whose RTL does not depend on the width, came out 141 cells apart, so a unit's figure holds to about 2%.
- ``size_census``: the routed database of ``signoff_fourth`` counted by instance name and master, fill cells and macros left out. The total, 50,413 cells and 721,868 um2, equals sign-off's ``placed_cells`` and ``cell_area_um2``.
- ``size_ties``: the tie nets of the same database. All 5,699 loaded tie nets are routed on Metal2 or above, 1,773 reach Metal3, and they hold 83.0 mm of wire. Grouping pins of one value within 10 um of a first pin, at most 8 to a tie, gave 3,607 ties instead of 5,699 (2,092 cells and 15,183 um2 fewer). The wire of shared nets, estimated as a star from each group's median point, came to about 49 mm.
- ``size_tie_fanout``: ``repair_tie_fanout`` with ``-max_fanout 8`` on the power-grid database still gave each load its own tie (5,291 high ties), so sharing needs a step of the flow's own, now in placement.

The scripts of these runs were not kept in the repository. The tables of units and flow additions are in the plan.

Result
------

======================================  ==================  ============
Part                                    ``signoff_fourth``  Plan
======================================  ==================  ============
Synthesized cells                       36,489              36,489
Tie cells                               5,707               about 3,546
Port buffers                            111                 111
Repair, clock tree, scan, hold, diodes  8,106               8,106
Placed cells                            50,413              48,300
======================================  ==================  ============

What went unchecked: the width-12 figure of 51,100 placed cells is an estimate without a layout, and the tie sharing figures above are from a grouping of the fourth pass's pins, not from a routed run with shared ties.
