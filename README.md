# sf_slice

`sf_slice` is one slice of the coherent fabric's snoop filter. It tracks which of six agents may hold each 32-byte sector of 4,096 lines of 128 bytes, in two banks of 256 sets by 8 ways held in eight 256x128 SRAMs under SEC-DED, answers one lookup per cycle from the home node with the per-agent presence of the touched sectors, and back-invalidates the lines it must drop. It is built flat on ASAP7 with the seven-layer stack (M1 to M7) at 1.0 GHz. The plan is `doc/spec.rst`, the ports, messages and registers are in `doc/interface.rst`, and `doc/integration.rst` holds the notes for chip integration.

![sf_slice, release 1.0](runs/final_small.png)

Release 1.0, the final database of run r15 (`make picture-final`, full size in `runs/final.png`): the eight SRAMs along the north edge, M7 straps in column pairs (VDD red, VSS blue) over the bump sites, the routed `clk_core` trunk in black with its buffers in yellow and the two stages below it in orange, and cells tinted by unit.

## Release 1.0

Release 1.0 is the database built from commit cb645d7 in run r15 (`runs/r15_release.rst`). From a clean checkout of that commit, with an empty build folder and an empty HOME, `make signoff SIGNOFF_FLAGS=--record` ended in SIGNOFF PASS with every project check passing, `make handoff` built the hand-off set and passed both of its checks, and `signoff run signoff/sf_slice.toml --release` on the same build passed. A clone of aa61b5e without the lock folder beside it passed `make ci` (10 passed, lock not applicable). The run rebuilt r14's database exactly, with the same SHA-256 at every stage's database. Later commits change the layout picture's scripts, the documents and records, and the model check, which 664b9af extends from SS to all three corners. Run on the release build, that check passes at SS, TT and FF.

## Targets

Figures of run r15, release 1.0, commit cb645d7.

| target | limit | measured |
|---|---|---|
| setup at SS 0.63 V 100 C with OCV, `func` | WNS >= 0 | +14.3 ps, worst over every mode and corner (`signoff` slack) |
| hold at SS and FF | >= 0 | +6.3 ps, worst over every mode and corner |
| `clk_core` insertion delay | <= 350 ps | 313.7 ps at SS, 248.8 at TT, 215.9 at FF (`scripts/clock_report.tcl`, final SPEF, func and shift) |
| `clk_core` skew, macro clock pins included | <= 80 ps | 66.7 ps at SS, 57.2 at TT, 55.7 at FF |
| clock slew on every tree pin | <= 60 ps at SS | 46.8 ps at SS over 10,560 `clk_core` and 92 `clk_cfg` tree pins |
| SLVT share of cells | <= 32% | 22.8% (10,297 of 45,224 cells, `scripts/check_slvt.tcl`) |
| static IR drop, VDD and VSS | <= 3% | VDD 1.62% (11.4 mV), VSS 1.39% (9.7 mV), at the 72 bump-site points of each net (`signoff` ir) |
| shapes on M8, M9, V7, V8 | none | none in the GDS or the LEF abstract (`scripts/check_upper_metal.py`) |
| die area | 34,770 to 34,970 um2 | 34,868 um2 (`signoff` goals) |
| utilization at the floorplan | 52% | 52.2% (core 223.40 x 148.80 um, die 227.72 x 153.12 um, `scripts/check_floorplan.tcl`) |
| placed instances | about 50,000 | 45,288 standard cells and 8 SRAMs placed at the end; 44,557 before the tree at `BIQ_DEPTH` 28, the largest accepted depth (r04) |
| timing model against the flat database, SS, `func` | within 2 ps in every port group | within 1.13 ps in setup and hold of all five groups (`scripts/check_model.tcl`) |
| `lookups_per_cycle` | >= 0.99 | 1.0 in both slot phases |
| `random_lookups_per_cycle` | reported | 0.944 |
| `idle_latency_cycles` | <= 8 | 7 |
| mutants | 26 of 30, 14 of 20 | 30 of 30 (one set aside and redrawn), 18 of 20; the survivors change no output (`doc/spec.rst`) |
| coverage | 90% lines and branches | 100% and 100% |

Power at the workload is 59.3 mW (42.8 mW of it the SRAMs' stated power) and the standard cells take 7,228.9 um2. The final database holds 2,996 hold buffers, 112 of them on scan inputs between clock leaves (`make hold-classes`).

## Hand-off

`make handoff` builds `build/handoff/` from the final database: the GDS, the LEF abstract (outline, 354 signal pins as placed, VDD and VSS on their 36 M7 straps each, obstructions on M1 to M7), the Liberty models of `func` at SS, TT and FF (a late and an early library at each corner, `scripts/timing_model.tcl`), the netlist, the SPEF, the SDC of `func` and `shift`, the platform set-up script and a manifest with the commit and the SHA-256 of every file. It checks the abstract against the database (`scripts/check_abstract.tcl`) and the models of SS, TT and FF against the flat timing of every port group (`scripts/check_model.tcl`, within 1.13, 0.71 and 0.55 ps on release 1.0; at cb645d7 the check covered SS only), and `make test-check-abstract` and `make test-check-model` show each check failing on a bad input. `doc/integration.rst` holds the notes for chip integration.

## Status

Closed: release 1.0 is signed off. `make signoff` from a clean checkout ends in SIGNOFF PASS on run r15 (28 checks pass; frozen, antenna, rebuilt, levels, faults and record are not applicable), and the project's own checks pass on the same database: clock report (insertion, skew and clock slew at SS, TT and FF in both modes), scan shift of the eight chains, four-state reset check of the RTL and the final netlist, SLVT share, floorplan and utilization, and no M8/M9 shapes. `signoff run --release` passes on the same build (29 checks pass, `lock` and `record` among them; frozen, antenna, rebuilt, levels and faults are not applicable, and the release bars held nothing open). `signoff/pending` is empty. The hand-off set builds from the clean checkout and both of its checks pass. The closure review (C1 to C8 in `doc/design_review.rst`) is closed as listed there. Also closed: the specification and its review table (R1 to R28), the two Murphi models (eleven cases, `make model`), the RTL, the testbench with coverage and mutants, the seven-layer platform, the constraints for `func` and `shift`, the stages from synthesis to the hand-off set, and the integration notes.

Open:

- The ECO's detailed route stops with DRT-1231 on SE pins of `u_biq` flip-flops on untouched `scan_en` leaf nets. The ECO starts again in a new session with those nets rerouted, and r14 and r15 each needed two such restarts; a third would end the ECO. The sign-off command's notes on closing (`signoff help closing`, ASAP7 at 20,000 cells and more) describe the same stop on untouched nets and the same remedy. The cause in the router was not found (`runs/r13_tree_at_its_stage.rst`, `runs/r14_closure_clean.rst`).
- The routed database reads -13.3 ps of setup at the ECO's extraction, which the ECO repairs (C5). Two leaves read 50.0 and 52.5 ps routed and are split by the ECO against its own 50 ps target.
- The trunk's tracks are not reserved ahead of signal routing. Global route keeps the rule without it.
- The drc check judges the command's sample of windows (in r13 it passed a database with 541 router violations), and paths through the SRAMs rest on their typical-only views, as the command's report notes.

`runs/signoff.csv` is the record of r15.

RTL freeze: the RTL of commit 6d14057, unchanged since, is frozen. No run from r06 to r15 asked for an RTL change. Every miss was in the clock tree, the scan enable tree, the routing or the ECO. Outline figures: synthesized cell area 5,764 um2 (17,000 um2 with the macros, r04), 44,557 placed instances before the clock tree (r04), `BIQ_DEPTH` 28, die 227.72 x 153.12 um and core 223.40 x 148.80 um (about 3:2) at 52% utilization at the floorplan. A later RTL change needs a reason from a report, a review or a failing test.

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
