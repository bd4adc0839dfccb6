# Bistre-MCC

Bistre-MCC is the motion-compensated compounding engine of a cardiac ultrasound receive ASIC. It takes the sixteen low-resolution IQ images of each diverging-wave firing triangle from the beamformer, estimates the Doppler phase of every pixel from the pairs of images that share a tilt, turns each image back to the triangle's center and sums the sixteen into one pixel for the frame packer. It is one flat block, `bistre_mcc`, on one 88 MHz clock in IHP SG13G2, with ten SRAM macros.

![Routed layout of revision A](runs/layout_sixth.png)

**Status: revision A signed off (SIGNOFF PASS), revision B not started.** One `make signoff` from a clean checkout of commit ec56337 (run `signoff_seventh`) builds revision A to a GDS through the ECO stage, and the sign-off command gives SIGNOFF PASS in all three modes at every corner, within the outline goal, with an empty pending list. The project's own scripts pass on the same database and netlist. Revision B, the shorter outline, has no script yet.

## Targets and results

Layout and sign-off figures come from the run `signoff_seventh`: `make signoff THREADS=8 SIGNOFF_ARGS=--record` from a clean checkout of commit ec56337 (record "Closure of revision A", `runs/closure.rst`). Clock figures are sign-off's unless marked as the project's own `check_clock`. The bench figures come from the same run.

| Target | Specification | Measured | State |
|---|---|---|---|
| Core clock, setup in `func` and `bist` | 11.36 ns, slow corner, 5% OCV, 0.34 ns uncertainty | +0.823 ns worst slack | met |
| Scan shift clock | 40 ns | +11.835 ns worst slack (slow) | met |
| Hold | 50 ps uncertainty, every corner | +0.021 ns (func and bist, fast); +0.043 ns (scan_shift, fast) | met |
| Zone throughput | 4,096 cycles per zone | 4,096 (`bench_zone_cycles`, workload run) | met |
| Zone latency | at most 53 cycles | 33 (`bench_zone_latency`) | met |
| Insertion delay | at most 3.0 ns at every sink, SRAM clock pins included | 2.258 ns mean arrival (slow); own check 2.524 ns largest | met |
| Skew | within 0.6 ns | 0.371 ns (sign-off); own check 0.565 ns (slow, every sink with the SRAMs' deliberate lead) | met |
| Clock slew | 150 ps | 68.0 ps largest (typical) | met |
| Outline and utilization | about 1.6 to 1 at 50%; die at most 4,060,000 um2 | 2,532.96 by 1,587.60 um die (4,021,327 um2), 1.595 to 1, 49.6% of the core without macros | met |
| Signal and supply layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | no signal above Metal5 (routing check) | met |
| Routing | no violation | 0 router violations, 2.815 m of wire, 318,397 vias | met |
| DRC, LVS, antennas | none | 0 DRC markers (main rules), LVS clean with the SRAMs as black boxes, no antenna violation | met |
| Static IR drop | 36 mV per rail | 1.18 mV (0.10%) at 650 feed points per net, 53.2 mW | met |
| Slew, capacitance, fanout | Liberty and SDC limits | no miss | met |
| Gate-level simulation | bench passes on both netlists | passes on the synthesized and the final netlist | met |
| Size | about 30,000 cells (estimate) | 47,878 placed cells at `CORR_WIDTH` 10 (36,491 synthesized), against the plan's corrected 48,300 within 1,000 | above the estimate, as planned |
| Coverage | 90% of lines and branches | 99.8% lines, 99.6% branches | met |
| Mutants | 26 of 30 overall, 14 of 20 in control | 29 of 30, 19 of 20 (default draw); seed 2 27 of 30, seed 3 26 of 30 | met |
| Revision B | same limits on the shorter outline | not started | open |

The design is flat, so flat timing across a hierarchy does not apply. The specification's estimate of 30,000 cells was low, and the plan derives the size from the synthesized units and the cells that the flow adds (48,300 placed cells at `CORR_WIDTH` 10, the narrowest accepted width). The locked limits give 60,000 cells, which sign-off's size check uses. DRC ran the kit's main rules, without density and without the extra rules. The SRAMs' timing comes from the kit's Liberty views at each corner.

The project's own scripts ran in the same `make signoff` on the final database and netlist (`make own_checks_final`): the scan shift simulation passes through all eight chains, the four-state simulation finds no unknown control output after reset, the clock check passes insertion, skew and clock slew at every corner, and the floorplan check passes utilization (49.6%), the size against the plan, the north strip (no clock cell there) and every placement target.

## RTL freeze

The RTL was frozen at commit 0605380, and the first full pass to GDS was built from it. Since then it has changed four times, each for a miss that a run reported. Commit da76be6 gives the correlator's rounded terms a register stage ahead of the accumulation, and commit 140f63b splits the rotators' gain correction over two stages, which adds one cycle of zone latency (both for setup misses, `runs/wire_rc.rst`). Commit 1bd481a splits each correlator multiplier over two stages, for the second routed pass's 3.062 ns setup miss, and commit e47cb6f holds the mode register in scan mode, for the final netlist's BIST gate-level failure (`runs/groute_third.rst`). The RTL is now frozen at e47cb6f. An RTL change needs a reason from a report, a review finding or a failing test, named in its commit. Revision B keeps this netlist.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | Verilog, one module per file, top `bistre_mcc` |
| `tb/` | self-checking testbench and the SRAM models it uses |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the modes `func`, `scan_shift` and `bist` |
| `flow/` | Tcl flow: synthesis, floorplan, power grid, placement, scan stitching, clock trunk and tree, global and detailed routing, ECO, final views, GDS stream, feed points, layout picture |
| `tests/` | the project's own checks: four-state simulation, floorplan and scan targets, scan shift, clock insertion, skew and slew, each also on the final database and netlist |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | plan, interface, design review and integration notes |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The sign-off command `signoff` is required; only its verdict SIGNOFF PASS signs the design off. The flow also needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog 13, KLayout and the IHP SG13G2 PDK under `$PDK_ROOT`, with the OpenROAD flow scripts' IHP platform under `$FLOW_HOME` for the technology LEF and the cell views. Python 3 with its standard library runs the model.

## Use

```
make synth floorplan pdn global_place place scan cts groute route eco final   # flow, stage by stage, into build/flow
make signoff                                   # everything to GDS, then the sign-off command and own_checks_final
make signoff FINAL_STAGE=route                 # the same with the views taken from the routed database, without the ECO
make check_floorplan check_four_state check_scan_shift check_clock   # own checks on the intermediate stages
make own_checks_final                          # own checks on build/flow/final.odb and final.v
make views                                     # hand-off views into build/flow/views
make feed_points                               # rewrites signoff/feed_points.toml from the power grid
signoff run signoff/bistre_mcc.toml --only lock,design,bench,coverage,mutants
bash .ci/run                                   # the landing checks
```

`build/` is the only output folder. A stage runs again only when the content of its inputs changes. `make signoff` runs outside CI. From a clean checkout of ec56337 on 8 threads it took 55 minutes to the routed database, 37 more for the two ECO rounds and the GDS, 29 in the sign-off command and 5 in the own checks (`signoff_seventh`), and it exits with an error while any check fails. The ECO stage extracts the routed database as sign-off does (`flow/extract.tcl`), repairs it with the unchanged cells locked, routes the touched nets again and extracts again, for at most two rounds, and the views come from its database. `make views` writes the abstract, a Liberty model per mode and corner, the SDC of each mode, and the netlist, SPEF of each corner and GDS (see `doc/integration.rst` for what the models rest on). The flow's wire estimates use the capacitance fitted in `flow/wire_rc.tcl`. The GDS is streamed by KLayout from the final DEF with the kit's cell and SRAM layouts (`flow/stream.py`).
