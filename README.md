# sf_slice

`sf_slice` is one slice of the coherent fabric's snoop filter. It tracks which of six agents may hold each 32-byte sector of 4,096 lines of 128 bytes, in two banks of 256 sets by 8 ways held in eight 256x128 SRAMs under SEC-DED, answers one lookup per cycle from the home node with the per-agent presence of the touched sectors, and back-invalidates the lines it must drop. It is built flat on ASAP7 with the seven-layer stack (M1 to M7) at 1.0 GHz. The plan is `doc/spec.rst`, the ports, messages and registers are in `doc/interface.rst`, and `doc/integration.rst` holds the notes for chip integration.

![final sf_slice](runs/final.png)

Final database of run r14 (commit 721bc72, `make picture-final`): the eight SRAMs along the north edge, registers coloured by unit (bank 0 blue, bank 1 cyan, back-invalidation queue red, ingress green, conflict tracker light green, registers purple, egress orange), other cells grey, M7 strap pairs brown. Wires are not drawn. `runs/placed.png` is the placed design of r04.

## Targets

Figures of run r14: `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit 721bc72, with an empty build folder and an empty HOME (`runs/r14_closure_clean.rst`). Later commits change records and documents only.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup at SS 0.63 V 100 C with OCV, `func` | WNS >= 0 | +14.3 ps, worst over every mode and corner (`signoff` slack) | r14, 721bc72 |
| hold at SS and FF | >= 0 | +6.3 ps, worst over every mode and corner | r14, 721bc72 |
| `clk_core` insertion delay | <= 350 ps | 313.7 ps at SS, 248.8 at TT, 215.9 at FF (`scripts/clock_report.tcl`, final.spef, func and shift) | r14, 721bc72 |
| `clk_core` skew, macro clock pins included | <= 80 ps | 66.7 ps at SS, 57.2 at TT, 55.7 at FF | r14, 721bc72 |
| clock slew on every tree pin | <= 60 ps at SS | 46.8 ps at SS over 10,560 `clk_core` and 92 `clk_cfg` tree pins; 52.5 ps before the ECO | r14, 721bc72 |
| SLVT share of cells | <= 32% | 22.8% (10,297 of 45,224 cells, `scripts/check_slvt.tcl`) | r14, 721bc72 |
| static IR drop, VDD and VSS | <= 3% | VDD 1.62% (11.4 mV), VSS 1.39% (9.7 mV), at the 72 bump-site points of each net (`signoff` ir) | r14, 721bc72 |
| shapes on M8, M9, V7, V8 | none | none in the GDS or the LEF abstract (`scripts/check_upper_metal.py`) | r14, 721bc72 |
| die area | 34,770 to 34,970 um2 | 34,868 um2 (`signoff` goals) | r14, 721bc72 |
| utilization at the floorplan | 52% | 52.2% (core 223.40 x 148.80 um, die 227.72 x 153.12 um, `scripts/check_floorplan.tcl`) | r14, 721bc72 |
| placed instances | about 50,000 | 44,557 before the tree at `BIQ_DEPTH` 28, the largest accepted depth; 45,288 standard cells placed at the end, 8 SRAMs | r04, 6d14057; r14 |
| `lookups_per_cycle` | >= 0.99 | 1.0 in both slot phases | r14, 721bc72 |
| `random_lookups_per_cycle` | reported | 0.944 | r14, 721bc72 |
| `idle_latency_cycles` | <= 8 | 7 | r14, 721bc72 |
| mutants | 26 of 30, 14 of 20 | 30 of 30 (one set aside and redrawn), 18 of 20; the survivors change no output (`doc/spec.rst`) | r14, 721bc72 |
| coverage | 90% lines and branches | 100% and 100% | r14, 721bc72 |

Power at the workload is 59.3 mW (42.8 mW of it the SRAMs' stated power) and the standard cells take 7,228.9 um2. The final database holds 2,996 hold buffers, 112 of them on scan inputs between clock leaves (`make hold-classes`).

## Status

Closed: `make signoff` from a clean checkout ends in SIGNOFF PASS on run r14 (27 checks pass; lock, frozen, antenna, rebuilt, levels, faults and record are not applicable), and the project's own checks pass on the same database: clock report (insertion, skew and clock slew at SS, TT and FF in both modes), scan shift of the eight chains, four-state reset check of the RTL and the final netlist, SLVT share, floorplan and utilization, and no M8/M9 shapes. `signoff lock` passes in the working checkout. `signoff/pending` is empty. The closure review (C1 to C8 in `doc/design_review.rst`) is closed as listed there: the tree meets the clock slew limit before the ECO, the `scan_en` tree meets the electrical limits at the tree stage, global route keeps the trunk's rule with no overflow (route stage 3,000 s against 5,021 s), the chains are restitched by clock leaf (2,996 hold buffers against 5,888), the exceptions are accounted for endpoint by endpoint, the surviving mutants are explained, and the stage scripts share their library code. Also closed: the specification and its review table (R1 to R28), the two Murphi models (eleven cases, `make model`), the RTL, the testbench with coverage and mutants, the seven-layer platform, the constraints for `func` and `shift`, and the stages from synthesis to the hand-off views.

Open:

- The ECO's detailed route stops with DRT-1231 on SE pins of `u_biq` flip-flops on untouched `scan_en` leaf nets. The ECO starts again in a new session with those nets rerouted, and r14 needed two such restarts; a third would end the ECO. The cause in the router was not found (`runs/r13_tree_at_its_stage.rst`, `runs/r14_closure_clean.rst`).
- The routed database still reads -13.3 ps of setup at the ECO's extraction, which the ECO repairs (C5). Two leaves read 50.0 and 52.5 ps routed and are split by the ECO against its own 50 ps target.
- The trunk's tracks are not reserved ahead of signal routing; global route keeps the rule without it.
- Hand-off: `make handoff` on r14's database builds the set and its abstract check passes, but its timing-model check fails in all ten port-group figures (7.3 to 24.6 ps apart in setup, 8.7 to 181.5 ps in hold, the model optimistic), because `write_timing_model` leaves out the 5% derates and keeps only the long clock-to-output arc, so `make handoff` fails. The platform's extraction rules hold one RC corner, so one SPEF is delivered. The integration notes are not yet brought to r14, and release 1.0 has not been made.
- The drc check judges the command's sample of windows (in r13 it passed a database with 541 router violations), and paths through the SRAMs rest on their typical-only views, as the command's report notes.

`runs/signoff.csv` is the record of r14.

RTL freeze: the RTL of commit 6d14057, unchanged since, is frozen. No run from r06 to r14 asked for an RTL change: every miss was in the clock tree, the scan enable tree, the routing or the ECO. Outline figures: synthesized cell area 5,764 um2 (17,000 um2 with the macros, r04), 44,557 placed instances before the clock tree (r04), `BIQ_DEPTH` 28, die 227.72 x 153.12 um and core 223.40 x 148.80 um (about 3:2) at 52% utilization at the floorplan. A later RTL change needs a reason from a report, a review or a failing test.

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
| `make hold-classes` | hold buffers of the final database by path class |
| `make handoff` | the hand-off set in `build/handoff` with its manifest, and the checks of the abstract and the timing model |
| `make signoff` | every stage from the committed files, the project's own checks (clock report, scan shift, four-state reset check, SLVT share, floorplan and utilization, no M8/M9 shapes) and the whole `signoff run` into `build/signoff/sf_slice` |
| `make picture-placed` | the layout picture of the placed database (`picture-final` for the final one) |

Build results go to `build/`. A stage is redone when the content of its inputs changes.
