# Bistre-MCC

Bistre-MCC is the motion-compensated compounding engine of a cardiac ultrasound receive ASIC. It takes the sixteen low-resolution IQ images of each diverging-wave firing triangle from the beamformer, estimates the Doppler phase of every pixel from the pairs of images that share a tilt, turns each image back to the triangle's center and sums the sixteen into one pixel for the frame packer. It is one flat block, `bistre_mcc`, on one 88 MHz clock in IHP SG13G2, with ten SRAM macros.

| Revision A | Revision B |
|---|---|
| ![Routed layout of revision A, release 1.0.2](runs/layout_a_1_0_2.png) | ![Routed layout of revision B, release 1.0.2](runs/layout_b_1_0_2.png) |

**Release 1.0.2, figures from a build of commit b25bc9a: revisions A and B are signed off, with SIGNOFF PASS in the recorded and the release run of each, every own script passes on both, and the antenna check on each GDS with the macros' own wire counted finds nothing.** Release 1.0.2 is release 1.0.1's design (same RTL, constraints and sign-off configurations) with diodes at the SRAM inputs, for an antenna fault in release 1.0.1's GDS that sign-off does not report (below). `make revision_b THREADS=8` ran in a clean worktree of b25bc9a whose build folder held the stages up to the clock tree from a make of 6d75ae9, kept because their scripts did not change. `signoff run` then ran with `--record` and with `--release` on both configurations, and `make own_checks_final own_checks_final_b` on both databases (runs `antenna2_a` and `antenna2_b`, record "Antennas at the SRAM inputs"). The release runs were made in that worktree, which has no lock folder beside it, so their lock check was not applicable; CI runs the lock check on every landing. Revision A is the full outline. Revision B is the same netlist on an outline 56.7 um shorter, made by a script on A's final database (`flow/revision_b.tcl`), with its own configuration `signoff/bistre_mcc_b.toml` under the same limits. The figures of releases 1.0 and 1.0.1 are kept in the release history below. `signoff/pending` holds release 1.1's misses and the fault of sign-off's antennas check.

**Antennas at the SRAM inputs.** Release 1.0.1's GDS breaks the antenna rule on one net in each revision, which sign-off's antennas check does not report: measured on the GDS with the macros' own metal and gates, the net into `u_corr0_0.u_macro/A_BIST_ADDR[7]` reads 222 on Metal3 against 200. The SRAM views' own wire behind an input takes up to 41% of the limit, and `check_antennas` counts none of it. The flow now puts a diode in front of every untied SRAM input after the global route's repairs. After every detailed route it adds each input's own wire (the LEF's `ANTENNAMAXAREACAR`) to the ratio that `check_antennas` gives the pin, and an input above 140 gets another diode and a new route (`flow/sram_diodes.tcl`). A stricter copy of the kit's antenna deck runs on the final GDS as an own check (`make check_antennas_gds`). With the diodes alone, one address net of revision A still read 231.1 (run `antenna_a`), and with the repair it reads 110.5 and the deck finds nothing on either revision. Release 1.0.1's GDS was not built again, so the net that was measured on it has not been read on this machine.

**Release 1.1 is not signed off.** It normalizes the correlation sum ahead of the phase estimator's CORDIC (interface note, "Phase estimate"), as a functional ECO on each revision's release 1.0.1 database: the patch in `eco/`, `flow/eco_patch.py` and `flow/functional_eco.tcl`, with the configurations `signoff/bistre_mcc_eco1.toml` and `signoff/bistre_mcc_b_eco1.toml`. Its patched RTL passes the bench, the new weak-echo case included. The record "Release 1.1 ECO" gives every run. Every ECO run so far started from release 1.0.1's databases. The ECO has not been built on release 1.0.2's, and its planned size of 50,100 cells predates the 1,297 SRAM diodes.

- Revision A. The patch (1,801 new cells, 9 removed) has no room near the phase estimator. Placed in a window of free rows in V1 it routes clean, but its nets go around the column: sign-off of that database, finished without the timing ECO, read -17.233 ns of setup at the slow corner and failed hold, slew, capacitance and the clocks, while it passed the comparison with the patched RTL, all 24 gate-level runs, DRC, LVS, antennas, the frozen pins, outline and clock tree, the IR drop and the goal of at most 956 displaced cells (run `eco1_best_a`). Four placements in the channel's gaps were tried, and their detailed routes jam in the block around the estimator, where the release's own wires are densest. The best went from 30,334 to 1,755 violations in eleven iterations before it was stopped (run `eco1_pins_a`). These misses stand in `signoff/pending`.
- Revision B. The patch lands in the channel's gaps, and the edit stage routes clean, with antennas, at -6.081 ns of setup before the timing ECO and hold met (run `eco1_res_b`). Its netlist passes all 24 gate-level runs (run `eco1_gatesim_b`). The timing ECO keeps release 1.0's cells locked, and its first round repairs setup to -0.050 ns and routes the whole database again, to 0 violations in 33 iterations, the same in three runs at 7 threads (`eco1_full_b`, `eco1_repeat_b`, `eco1_ckpt_b`). The third saved the round's routed checkpoint, from which `ECO_RESUME` goes on, but its antenna repair was still routing (3 violations after 11 iterations) when the run ended, and that build folder was not kept. Built again by `make eco1_b` from release 1.0.1's databases, the edit and antenna stages gave the same routes (run `eco1_make_b`), and the timing ECO was still in its first round when the runs ended, so B's final stage and its sign-off have not yet been seen. From a clean checkout B's ECO takes about eleven hours at 8 threads.

## Targets and results

Figures come from release 1.0.2 (`antenna2_a`, `antenna2_b`). Clock figures are sign-off's unless marked as the project's own `check_clock`, which extracts as sign-off does (record "Clock check at sign-off's parasitics").

| Target | Specification | Revision A | Revision B | State |
|---|---|---|---|---|
| Core clock, setup in `func` and `bist` | 11.36 ns, slow corner, 5% OCV, 0.34 ns uncertainty | +0.801 ns | +0.405 ns | met |
| Scan shift clock | 40 ns | +12.067 ns (slow) | +12.034 ns (slow) | met |
| Hold | 50 ps uncertainty, every corner | +0.040 ns (func and bist, fast); +0.046 ns (scan_shift, fast) | +0.040 ns (func and bist, fast); +0.045 ns (scan_shift, fast) | met |
| Zone throughput | 4,096 cycles per zone | 4,096 | 4,096 | met |
| Zone latency | at most 53 cycles | 33 | 33 | met |
| Insertion delay | at most 3.0 ns at every sink, SRAM clock pins included | own check 2.551 ns largest (slow) | own check 2.551 ns largest (slow) | met |
| Skew | within 0.6 ns | 0.359 ns sign-off; own check 0.519 ns (slow, every sink) | 0.362 ns sign-off; own check 0.501 ns (slow, every sink) | met |
| Clock slew | 150 ps | 71.9 ps largest | 72.5 ps largest | met |
| Outline and utilization | about 1.6 to 1 at 50%; die at most 4,060,000 um2 | 2,532.96 by 1,587.60 um (4,021,327 um2), 50.1% | 2,532.96 by 1,530.90 um (3,877,708 um2), 55.8%; about 56% planned | met |
| Moved cells (B) | at most 15% of A's standard cells | | 746 moved and 0 removed by sign-off (1.5%); 808 by the project's own count after the strip's placement, which includes the moved diodes; 815 in B's hand-off list, final database against A's | met |
| Signal and supply layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | no signal above Metal5 | no signal above Metal5 | met |
| Routing | no violation | 0 router violations, 2.835 m of wire, 321,387 vias | 0 router violations, 2.838 m of wire, 324,100 vias | met |
| DRC, LVS, antennas | none | 0 DRC markers (main rules), LVS clean with the SRAMs as black boxes, no antenna violation in sign-off; own check on the GDS with the macros' own wire: no item | same, own check on the GDS: no item | met in release 1.0.2; missed in release 1.0.1 (one net at 222 against 200) |
| Static IR drop | 36 mV per rail | 1.18 mV (0.10%) at 660 and 670 feed points, 53.3 mW | 1.28 mV (0.11%) at 660 and 670 feed points, 53.3 mW | met |
| Slew, capacitance, fanout | Liberty and SDC limits | no miss | no miss | met |
| Gate-level simulation | bench passes on both netlists | passes | passes | met |
| Size | about 30,000 cells (estimate) | 49,076 placed cells at `CORR_WIDTH` 10 (36,491 synthesized), against the plan's corrected 48,300 within 1,000 | 49,149 placed cells | above the estimate, as planned |
| Coverage | 90% of lines and branches | 99.8% lines, 99.6% branches | same bench and RTL | met |
| Mutants | 26 of 30 overall, 14 of 20 in control | 29 of 30, 19 of 20 | same bench and RTL | met |

The design is flat, so flat timing across a hierarchy does not apply. The specification's estimate of 30,000 cells was low, and the plan derives the size from the synthesized units and the cells that the flow adds (48,300 placed cells at `CORR_WIDTH` 10, the narrowest accepted width). The locked limits give 60,000 cells, which sign-off's size check uses. DRC ran the kit's main rules, without density and without the extra rules. The SRAMs' timing comes from the kit's Liberty views at each corner.

The project's own scripts ran on each revision's final database, netlist and GDS (`make own_checks_final`, `make own_checks_final_b`): the scan shift simulation passes through all eight chains, the four-state simulation finds no unknown control output after reset, the reset run passes from four random start states, the clock check passes insertion, skew and clock slew at every corner, and the floorplan check passes utilization, the size against the plan and every placement target, with B's outline and no cell above B's edge, and the antenna check on the GDS finds no item after failing its own case. It took 12 minutes on each GDS.

Open items and known weaknesses. Apart from release 1.1's, none of them is a miss of a target:

- Sign-off's antennas check runs `check_antennas`, which counts no metal inside a macro. Sign-off 1.6d passed the database of run `antenna_a`, in which one address net reads 231.1 against 200 with the macro's own wire counted, as earlier versions passed release 1.0.1's GDS with the net at 222. The own check `check_antennas_gds` stands in for it, on a copy of the kit's deck that counts a driver or diode only from the metal that joins it, and a cumulative ratio up to 220 stands, as the customer allows. The row `antennas_in_macros` in `signoff/pending` keeps this open. The flow's own estimate of an SRAM input's ratio rests on `check_antennas` and the LEF's figure for the macro's wire, so the deck on the GDS is the check that counts.
- Two builds of release 1.0's scripts differed from the clock tree on, by a few picoseconds. The cause was the clock tree's split order, now fixed; a clean build of 63fab9b then matched release 1.0's at every stage (record "Repeatability of revision A's build"). A second build of release 1.0.1 gave the same databases at every stage of both revisions (run `repeat_101`).
- In B the quadratic targets of a few correlator gates that join logic on both sides of `u_asc0` fall over the macro, and legalization puts them up to 400 um apart. The ECO buffers those nets (B's setup went from -1.558 ns before it to +0.248 ns).
- Release 1.1's ECO is not signed off on either revision. No ECO database has passed the timing ECO stage, and `make signoff` with the ECO has not run: A's edit stage has not finished its detailed route, and B's timing ECO, whose first round takes 3.5 to 4 hours at 7 threads to its routed checkpoint and over 1.5 hours more for its antennas, has not ended (record "Release 1.1 ECO"). Repair on the global route in B's edit stage (`ECO_ROUTE_REPAIR`) reached -0.044 ns on the estimate, but its legalization failed on one new buffer (run `eco1_rrep_b`). `eco_patch.py` chooses the patch on random patterns and proves each patched register input with yosys before placement; sign-off's comparison with the RTL passed on A's ECO netlist.
- The timing ECO's round 2 still held one router thread for 9 minutes in one test (record "Detailed routes of the timing ECO").
- One CI dry run failed in sign-off's mutants step, whose bench did not start ("prlimit: failed to execute .../test=malformed.sh: Text file busy"), while sign-off runs of both revisions loaded the machine. The same commit passed all 17 steps when run again.

## Release history

| Release | Built from | Revision A: setup, hold | Revision B: setup, hold | What changed |
|---|---|---|---|---|
| 1.0 | e4067f2 (A's stages to its routed database from 8e37d37) | +0.820 ns, +0.037 ns; clock slew 66.6 ps, skew 0.366 ns, 47,858 cells | +0.180 ns, +0.033 ns; clock slew 67.9 ps, skew 0.365 ns, 47,923 cells, 732 moved | first release (record "Release 1.0") |
| 1.0.1 | clean clone of 0d2de9e | +0.824 ns, +0.027 ns; clock slew 69.0 ps, skew 0.363 ns, 47,803 cells | +0.248 ns, +0.032 ns; clock slew 74.1 ps, skew 0.366 ns, 47,887 cells, 739 moved | same design; clock splits in name order, timing ECO keeps diode wires and clears the clock roots' spacing rule while routing (record "Release 1.0.1") |
| 1.0.2 | b25bc9a, stages to the clock tree from 6d75ae9 | +0.801 ns, +0.040 ns; clock slew 71.9 ps, skew 0.359 ns, 49,076 cells | +0.405 ns, +0.040 ns; clock slew 72.5 ps, skew 0.362 ns, 49,149 cells, 746 moved | same design; a diode at every untied SRAM input, and a repair of any SRAM input whose ratio with the macro's own wire passes 140 (record "Antennas at the SRAM inputs") |
| 1.1 | not signed off | | | normalization of the correlation sum as a functional ECO on 1.0.1 (record "Release 1.1 ECO") |

## RTL freeze

The RTL was frozen at commit 0605380, and the first full pass to GDS was built from it. Since then it has changed four times, each for a miss that a run reported. Commit da76be6 gives the correlator's rounded terms a register stage ahead of the accumulation, and commit 140f63b splits the rotators' gain correction over two stages, which adds one cycle of zone latency (both for setup misses, `runs/wire_rc.rst`). Commit 1bd481a splits each correlator multiplier over two stages, for the second routed pass's 3.062 ns setup miss, and commit e47cb6f holds the mode register in scan mode, for the final netlist's BIST gate-level failure (`runs/groute_third.rst`). The RTL is now frozen at e47cb6f. An RTL change needs a reason from a report, a review finding or a failing test, named in its commit. Revision B keeps this netlist.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | Verilog, one module per file, top `bistre_mcc` |
| `tb/` | self-checking testbench and the SRAM models it uses |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the modes `func`, `scan_shift` and `bist` |
| `flow/` | Tcl flow: synthesis, floorplan, power grid, placement, scan stitching, clock trunk and tree, global and detailed routing, ECO, final views, GDS stream, feed points, layout picture, revision B's script with its placement and moved-cell count, and the functional ECO of release 1.1 |
| `eco/` | the patch of release 1.1 to the RTL, model, tests and testbench, applied by make to a copy in `build/eco1/src` |
| `tests/` | the project's own checks: four-state and reset simulations, floorplan and scan targets, scan shift, clock insertion, skew and slew, the strip placement's arithmetic, antenna ratios on the GDS with the macros' own wire, each also on the final database, netlist or GDS where it applies |
| `signoff/` | sign-off configurations of both revisions, the locked limits, the feed points and the open items |
| `doc/` | plan, interface, design review and integration notes |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The sign-off command `signoff` is required; only its verdict SIGNOFF PASS signs the design off. The flow also needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog 13, KLayout and the IHP SG13G2 PDK under `$PDK_ROOT`, with the OpenROAD flow scripts' IHP platform under `$FLOW_HOME` for the technology LEF and the cell views. Python 3 with its standard library runs the model, and `make signoff` takes its lock with `flock` (util-linux).

## Use

```
make synth floorplan pdn global_place place scan cts groute route eco final   # revision A, stage by stage, into build/flow
make revision_b                                # revision B from A's final database, into build/flow_b
make -j2 signoff SIGNOFF_ARGS=--record         # both revisions to GDS, the sign-off command and the own checks on each
make release                                   # the release runs of both revisions, after a recorded make signoff
make release_eco                               # release 1.1's release runs of both ECO databases
make check_floorplan check_four_state check_reset check_scan_shift check_clock check_strip_place   # own checks
make own_checks_final own_checks_final_b       # own checks on each revision's final database and netlist
make check_antennas_gds ANTENNA_GDS=build/flow/final.gds   # antenna ratios on a GDS, about 12 minutes
make views                                     # hand-off views of both revisions into build/flow/views and build/flow_b/views
make views_eco                                 # release 1.1's views of both ECO databases
make eco1_source                               # release 1.1: the patch applied to a copy, with its case files
make eco1 signoff_eco                          # release 1.1: the ECO on both revisions' final databases and its sign-off
make feed_points feed_points_b                 # rewrite the feed points of each grid in signoff/
signoff run signoff/bistre_mcc.toml --only lock,design,bench,coverage,mutants
bash .ci/run                                   # the landing checks
```

Every stage that make runs has a time limit, about four times its usual duration at 8 threads, after which it is stopped and the build fails with the stage's name (`flow/stage_limit.sh`): synthesis 20 minutes, floorplan, power grid 10 each, global placement, placement, scan 15 each, clock tree 30, global route 30, detailed route 180, timing ECO 240, final views and GDS 60, revision B's shrink 60, antenna repair 90, the functional ECO's netlist dump 15, its edit 240 and its timing ECO 600, whose first round routes the whole database again. `THREADS` defaults to 8, the count of the release builds, because the placer and router repeat exactly only at a fixed thread count.

`build/` is the only output folder. A stage runs again only when the content of its inputs changes. `make signoff` runs outside CI, and it fails while any check of either revision fails. While revision A's functional ECO does not route (`signoff/pending`), `make -k signoff` still builds and signs off the other three configurations. In release 1.0.1 on 8 threads, revision A took 68 minutes from a clean checkout to its GDS, revision B 53 minutes from A's final database to its GDS, each sign-off run about 30 minutes (half of it DRC), and the own checks of each revision about 12. The ECO stage extracts the routed database as sign-off does (`flow/extract.tcl`), repairs it with the unchanged cells locked, routes the touched nets again and extracts again, for at most two rounds and a third while hold alone is short, and the views come from its database. Each round also saves its routed database before the antenna repair (`eco/roundN.routed.odb`), and the stage run by hand with `ECO_RESUME` naming that file goes on from there, since a functional ECO's first round takes over three hours. Revision B's script cuts the outline, the rows, the grid and the north pins at the new edge, places the strip's cells by quadratic placement and Abacus row legalization (`flow/strip_place.tcl`), routes the touched nets and repairs antennas, and A's ECO and final stages then run on its database. `make views` writes, for each revision, the abstract, a Liberty model per mode and corner, the SDC of each mode, and the netlist, SPEF of each corner and GDS, with B's list of moved cells (see `doc/integration.rst` for what the models rest on). The flow's wire estimates use the capacitance fitted in `flow/wire_rc.tcl`. The GDS is streamed by KLayout from the final DEF with the kit's cell and SRAM layouts (`flow/stream.py`).
