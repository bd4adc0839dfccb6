# Bistre-MCC

Bistre-MCC is the motion-compensated compounding engine of a cardiac ultrasound receive ASIC. It takes the sixteen low-resolution IQ images of each diverging-wave firing triangle from the beamformer, estimates the Doppler phase of every pixel from the pairs of images that share a tilt, turns each image back to the triangle's center and sums the sixteen into one pixel for the frame packer. It is one flat block, `bistre_mcc`, on one 88 MHz clock in IHP SG13G2, with ten SRAM macros.

![Routed layout of revision A](runs/layout_fourth.png)

**Status: not signed off.** Revision A is routed to a GDS that passes DRC, LVS, the router's rules, the antenna rules and the static drop, built by one `make signoff` from a clean checkout of commit 8fce665. Setup is met in every mode (+0.479 ns at the slow corner) and the gate-level simulation passes on both netlists. Sign-off still finds small misses, each in `signoff/pending` with its figure: hold by 0.08 ps on one endpoint at the fast corner, two SRAM address slews and one capacitance, one clock trunk buffer with 9 loads, and 172.84 ps of clock slew on 3 registers in the north strip. That run's verdict was SIGNOFF FAIL, because the pending list it ran with still named the gate-level simulation and the record, which both passed. An ECO round on that database fixed the clock slew but lost setup, so the views stay those of the routed pass. Revision B is not started.

## Targets and results

Layout and sign-off figures come from the run `signoff_fourth`: `make signoff THREADS=8 SIGNOFF_ARGS=--record` from a clean checkout of commit 8fce665 (`runs/route_fourth.rst`). Clock figures are sign-off's unless marked as the project's own `check_clock`. The bench figures come from the same run.

| Target | Specification | Measured | State |
|---|---|---|---|
| Core clock, setup in `func` and `bist` | 11.36 ns, slow corner, 5% OCV, 0.34 ns uncertainty | +0.479 ns worst slack | met |
| Scan shift clock | 40 ns | +13.053 ns worst slack (slow) | met |
| Hold | 50 ps uncertainty, every corner | -0.08 ps on 1 endpoint (func and bist, fast); +0.041 ns (scan_shift, fast) | missed |
| Zone throughput | 4,096 cycles per zone | 4,096 (`bench_zone_cycles`, workload run) | met |
| Zone latency | at most 53 cycles | 33 (`bench_zone_latency`) | met |
| Insertion delay | at most 3.0 ns at every sink, SRAM clock pins included | 2.227 ns mean arrival (slow); own check 2.554 ns largest | met |
| Skew | within 0.6 ns | 0.378 ns (sign-off); own check 0.675 ns (slow, with the SRAMs' deliberate lead) | own check missed |
| Clock slew | 150 ps | 172.84 ps on 3 of 4,374 clock pins (typical) | missed |
| Outline and utilization | about 1.6 to 1 at 50% | 2,532.96 by 1,587.60 um die, 1.595 to 1, 51.2% of the core without macros | met |
| Signal and supply layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | no signal above Metal5 (routing check) | met |
| Routing | no violation | 0 router violations, 3.032 m of wire, 325,587 vias | met |
| DRC, LVS, antennas | none | 0 DRC markers (main rules), LVS clean with the SRAMs as black boxes, no antenna violation | met |
| Static IR drop | 36 mV per rail | 4.14 mV (0.34%) at 650 feed points per net, 55.2 mW | met |
| Slew, capacitance, fanout | Liberty and SDC limits | 2 SRAM address pins over their 0.595 ns slew limit (worst 0.610 ns), 1 capacitance miss (310.2 fF), 1 clock buffer with 9 loads | missed |
| Gate-level simulation | bench passes on both netlists | passes on the synthesized and the final netlist | met |
| Size | about 30,000 cells | 50,413 placed cells at `CORR_WIDTH` 10 (36,491 synthesized) | above plan |
| Coverage | 90% of lines and branches | 99.8% lines, 99.6% branches | met |
| Mutants | 26 of 30 overall, 14 of 20 in control | 29 of 30, 19 of 20 (default draw) | met |
| Revision B | same limits on the shorter outline | not started | open |

The design is flat, so flat timing across a hierarchy does not apply. The locked limits give the planned size as 60,000 cells, twice the specification's estimate of 30,000. Sign-off's size check uses the locked figure, and this table compares with the specification's. DRC ran the kit's main rules, without density and without the extra rules. The SRAMs' timing comes from the kit's Liberty views at each corner.

The project's own scripts ran in the same `make signoff` on the final database and netlist (`make own_checks_final`): the scan shift simulation passes through all eight chains, the four-state simulation finds no unknown control output after reset, and the floorplan check passes utilization (51.2%) and every placement target but one, two clock balance pads legalized into the north strip. The clock check passes insertion and fails skew (0.675 ns at the slow corner, measured from an SRAM self-test clock pin that leads on purpose) and clock slew (0.173 ns).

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
make synth floorplan pdn global_place place scan cts groute route final   # flow, stage by stage, into build/flow
make signoff                                   # everything to GDS, then the sign-off command and own_checks_final
cp -r build/signoff/bistre_mcc/parasitics build/eco_parasitics
make signoff FINAL_STAGE=eco ECO_PARASITICS=build/eco_parasitics   # ECO round (its last run made the design worse)
make check_floorplan check_four_state check_scan_shift check_clock   # own checks on the intermediate stages
make own_checks_final                          # own checks on build/flow/final.odb and final.v
make views                                     # hand-off views into build/flow/views
make feed_points                               # rewrites signoff/feed_points.toml from the power grid
signoff run signoff/bistre_mcc.toml --only lock,design,bench,coverage,mutants
bash .ci/run                                   # the landing checks
```

`build/` is the only output folder. A stage runs again only when the content of its inputs changes. `make signoff` runs outside CI. From a clean checkout of commit 8fce665 on 8 threads it took 47 minutes to the GDS, 32 of them in detailed routing, and 21 more in the sign-off command, and it exits with an error while any check fails. The ECO round reads the parasitics of that first sign-off run, repairs the routed database with the unchanged cells locked, routes the touched nets again and builds the views from it (about 25 minutes, then sign-off again). `make views` writes the abstract, a Liberty model per mode and corner, the SDC of each mode, and the netlist, SPEF and GDS (see `doc/integration.rst` for what the models rest on). The flow's wire estimates use the capacitance fitted in `flow/wire_rc.tcl`. The GDS is streamed by KLayout from the final DEF with the kit's cell and SRAM layouts (`flow/stream.py`).
