# sf_slice

`sf_slice` is one slice of the coherent fabric's snoop filter. It tracks which of six agents may hold each 32-byte sector of 4,096 lines of 128 bytes, in two banks of 256 sets by 8 ways held in eight 256x128 SRAMs under SEC-DED, answers one lookup per cycle from the home node with the per-agent presence of the touched sectors, and back-invalidates the lines it must drop. It is built flat on ASAP7 with the seven-layer stack (M1 to M7) at 1.0 GHz. The plan is `doc/spec.rst`, the ports, messages and registers are in `doc/interface.rst`, and `doc/integration.rst` holds the notes for chip integration.

![routed sf_slice](runs/routed.png)

Routed database of run r07 (commit 3b088c4, `make picture-routed`), drawn as the placed picture is: the eight SRAMs along the north edge, registers coloured by unit (bank 0 blue, bank 1 cyan, back-invalidation queue red, ingress green, conflict tracker light green, registers purple, egress orange), other cells grey, M7 strap pairs brown. Wires are not drawn. `runs/placed.png` is the placed design of r04.

## Targets

| target | limit | measured | run, commit |
|---|---|---|---|
| setup at SS 0.63 V 100 C with OCV, `func` | WNS >= 0 | +27.2 ps, worst over every mode and corner (`signoff run --only timing,layout,logic`) | r07, 3b088c4 |
| hold at SS and FF | >= 0 | +3.5 ps, worst over every mode and corner (same run) | r07, 3b088c4 |
| `clk_core` insertion delay | <= 350 ps | 317.4 ps at SS on the final database (`scripts/clock_report.tcl`, final.spef) | r07, 3b088c4 |
| `clk_core` skew, macro clock pins included | <= 80 ps | 68.6 ps at SS, 58.9 at TT, 54.9 at FF on the final database | r07, 3b088c4 |
| clock slew on every tree pin | <= 60 ps at SS | 87.7 ps on the final database at 66 flip-flop clock pins on a few leaf nets: missed (45.1 ps on the placement estimate) | r07, 3b088c4 |
| SLVT share of cells | <= 32% | 20.9% of the final database's cells (`scripts/check_slvt.tcl`) | r07, 3b088c4 |
| static IR drop, VDD and VSS | <= 3% | 1.51% (10.5 mV) at the 72 bump-site points of each net (same run) | r07, 3b088c4 |
| shapes on M8, M9, V7, V8 | none | none in the GDS or the LEF abstract (`scripts/check_upper_metal.py`) | r07, 3b088c4 |
| utilization at the floorplan | 52% | 52% (core 223.40 x 148.80 um, die 227.72 x 153.12 um) | r04, 6d14057 |
| placed instances | about 50,000 | 44,557 at `BIQ_DEPTH` 28, the largest accepted depth | r04, 6d14057 |
| `lookups_per_cycle` | >= 0.99 | 1.0 in both slot phases | bench, 5a95a01 |
| `random_lookups_per_cycle` | reported | 0.944 | bench, 5a95a01 |
| `idle_latency_cycles` | <= 8 | 7 | bench, 5a95a01 |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | bench, 5a95a01 |
| coverage | 90% lines and branches | 100% and 100% | bench, 5a95a01 |

## Status

Closed: the specification and its review table (R1 to R28), the two Murphi models (eleven cases, `make model`), the RTL at full size, the testbench with its twelve runs, coverage and mutants (all pass in `signoff run --only lock,design,bench,coverage,mutants`), the seven-layer platform, the constraints for `func` and `shift`, synthesis, floorplan, power grid, scan swap and stitching of eight chains, and placement, which meets 1.0 ns at SS with ideal clocks. Gate-level simulation of the synthesized netlist of commit 5e79ab9 passed all twelve runs of the bench as it then stood (before the cases of 59a34fb and 5a95a01), from three random starts and from all ones (`signoff run --only gatesim`; the final netlist did not exist yet, so that item failed).

Open: sign-off of the current netlist (run r07 of 3b088c4 is routed with 0 markers, ECO'd, streamed to GDS and has its views; a partial sign-off run (timing, layout, logic) passes 17 checks and fails clocks (clock pin slew 80.8 ps at TT at 41 pins) and electrical (three pins of the `scan_en` tree at 0.593 ns against 0.32 ns); its clock tree misses the 60 ps clock slew at 66 leaf pins, and the scan shift of `scripts/scan_shift.py` passes all eight chains of its final database); the whole sign-off run (`make signoff`, with function, DRC, LVS and the project checks) of the current netlist. On the older database of r02, detailed routing and the ECO reached 0 markers, and a partial sign-off run (layout, decks, timing, logic) passed equivalence, power, IR (VDD 2.00%, VSS 1.94%), LVS and routing but failed DRC on the trunk's double width, hold, clock pin slew, electrical (the unbuffered `scan_en`, a tie net, ports without buffers) and structure (unlisted reserved port bits); the fixes are in 68c51fe and 3b088c4 and are not yet proven on a routed database (r06). The skew figures of r05 and r06 mixed the fast and slow corners; r07 gives them one corner a session. The design is not signed off.

RTL freeze: the RTL of commit 6d14057, unchanged since, is frozen. No run of r06 or r07 asked for an RTL change: every miss is in the clock tree, the scan enable tree or the routing. Outline figures: synthesized cell area 5,764 um2 (17,000 um2 with the macros, r04), 44,557 placed instances before the clock tree (r04) and 48,139 standard cells besides 3,944 taps and the 8 SRAMs in r07's final database, `BIQ_DEPTH` 28, die 227.72 x 153.12 um and core 223.40 x 148.80 um (about 3:2) at 52% utilization at the floorplan. A later RTL change needs a reason from a report, a review or a failing test. `runs/signoff.csv`, which the sign-off command's record check reads, has not been written, since no whole run has reached a routed database.

## Use

The project needs the installed tools: `signoff` (the sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module in `$PYTHON_EXE`, and the ASAP7 platform of ORFS. `make model` also needs Rumur (Debian package `rumur`).

| command | what it does |
|---|---|
| `make ci` | the test command: bench, the checks' failure cases, the flow through placement, `signoff run --early` and the floorplan check |
| `make bench` | `signoff run signoff/sf_slice.toml --only lock,design,bench` |
| `make place` | platform, synthesis, floorplan, power grid, scan swap, placement and stitching |
| `make model` | the two Murphi models, eleven cases, outside CI |
| `make cts route eco finish views` | clock tree, routing, ECO, GDS and hand-off views |
| `make clock-report` | insertion, skew and clock slew of the final database at SS, TT and FF in both modes |
| `make signoff` | every stage from the committed files, the project's own checks (clock report, scan shift, four-state reset check, SLVT share, floorplan and utilization, no M8/M9 shapes) and the whole `signoff run` into `build/signoff/sf_slice` |
| `make picture-placed` | the layout picture of the placed database |

Build results go to `build/`. A stage is redone when the content of its inputs changes.
