# sf_slice

`sf_slice` is one slice of the coherent fabric's snoop filter. It tracks which of six agents may hold each 32-byte sector of 4,096 lines of 128 bytes, in two banks of 256 sets by 8 ways held in eight 256x128 SRAMs under SEC-DED, answers one lookup per cycle from the home node with the per-agent presence of the touched sectors, and back-invalidates the lines it must drop. It is built flat on ASAP7 with the seven-layer stack (M1 to M7) at 1.0 GHz. The plan is `doc/spec.rst`, the ports, messages and registers are in `doc/interface.rst`, and `doc/integration.rst` holds the notes for chip integration.

![routed sf_slice](runs/routed.png)

Routed database of run r07 (commit 3b088c4, `make picture-routed`), drawn as the placed picture is: the eight SRAMs along the north edge, registers coloured by unit (bank 0 blue, bank 1 cyan, back-invalidation queue red, ingress green, conflict tracker light green, registers purple, egress orange), other cells grey, M7 strap pairs brown. Wires are not drawn. The routing stage is unchanged since 3b088c4, so runs r08 to r11 start from this routed database; their ECO adds 37 clock and scan-enable twins and about 90 repair buffers. `runs/placed.png` is the placed design of r04.

## Targets

Figures of run r11 (commit bd29459, `make signoff SIGNOFF_FLAGS=--record` in its own checkout; `runs/r11_patches_kept.rst`) unless another run is named.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup at SS 0.63 V 100 C with OCV, `func` | WNS >= 0 | +24.9 ps, worst over every mode and corner (`signoff` slack) | r11, bd29459 |
| hold at SS and FF | >= 0 | +4.3 ps, worst over every mode and corner | r11, bd29459 |
| `clk_core` insertion delay | <= 350 ps | 309.0 ps at SS, 242.6 at TT, 207.7 at FF (`scripts/clock_report.tcl`, final.spef, func and shift) | r11, bd29459 |
| `clk_core` skew, macro clock pins included | <= 80 ps | 60.4 ps at SS, 48.5 at TT, 43.0 at FF | r11, bd29459 |
| clock slew on every tree pin | <= 60 ps at SS | 50.0 ps at SS over 10,318 `clk_core` and 88 `clk_cfg` tree pins | r11, bd29459 |
| SLVT share of cells | <= 32% | 20.9% (10,081 of 48,221 cells, `scripts/check_slvt.tcl`) | r11, bd29459 |
| static IR drop, VDD and VSS | <= 3% | VDD 1.42% (9.95 mV), within the limit on both nets (`signoff` ir 2 of 2) at the 72 bump-site points of each net | r11, bd29459 |
| shapes on M8, M9, V7, V8 | none | none in the GDS or the LEF abstract (`scripts/check_upper_metal.py`) | r11, bd29459 |
| utilization at the floorplan | 52% | 52.2% (core 223.40 x 148.80 um, die 227.72 x 153.12 um, `scripts/check_floorplan.tcl`) | r11, bd29459 |
| placed instances | about 50,000 | 44,557 before the tree at `BIQ_DEPTH` 28, the largest accepted depth; 48,221 standard cells, 3,944 taps and 8 SRAMs at the end | r04, 6d14057; r11 |
| `lookups_per_cycle` | >= 0.99 | 1.0 in both slot phases | bench, 5a95a01 |
| `random_lookups_per_cycle` | reported | 0.944 | bench, 5a95a01 |
| `idle_latency_cycles` | <= 8 | 7 | bench, 5a95a01 |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | bench, 5a95a01 |
| coverage | 90% lines and branches | 100% and 100% | bench, 5a95a01 |

## Status

Closed: `make signoff` ends in SIGNOFF PASS on run r11 (27 checks pass; lock, frozen, antenna, rebuilt, levels, faults and record are not applicable), and the project's own checks pass on the same database: clock report (insertion, skew and clock slew at SS, TT and FF in both modes), scan shift of the eight chains, four-state reset check of the RTL and the final netlist, SLVT share, floorplan and utilization, and no M8/M9 shapes. `signoff/pending` is empty. Also closed: the specification and its review table (R1 to R28), the two Murphi models (eleven cases, `make model`), the RTL, the testbench with coverage and mutants, the seven-layer platform, the constraints for `func` and `shift`, and the stages from synthesis to the hand-off views (GDS, LEF abstract, Liberty for SS, TT and FF one session each, netlist, SPEF and SDC).

Where each figure comes from: r11 is the ECO of commit a8acf1c run in a clone of bd29459 whose build folder began as a copy of the stages up to routing; the last run of `make signoff` from a clean checkout is r08 (commit 23db8c0, SIGNOFF FAIL on the clock slew of one leaf and the `scan_en` tree, both fixed since). A clean-checkout run of the current commit has not been made.

Open: a run of `make signoff` from a clean checkout of the current commit; the global route's congestion rounds at the trunk's hub (27 minutes of the route stage, `runs/r07_repeated_trunk.rst`), which are not removed; the library and filler code that the clock tree, routing, ECO and finishing scripts repeat, not yet factored out. The drc check judges the 74 windows of the die that the command samples, and paths through the SRAMs rest on their typical-only views, as the command's report notes. `runs/signoff.csv` is the record of r11.

RTL freeze: the RTL of commit 6d14057, unchanged since, is frozen. No run from r06 to r11 asked for an RTL change: every miss was in the clock tree, the scan enable tree, the routing or the ECO. Outline figures: synthesized cell area 5,764 um2 (17,000 um2 with the macros, r04), 44,557 placed instances before the clock tree (r04), `BIQ_DEPTH` 28, die 227.72 x 153.12 um and core 223.40 x 148.80 um (about 3:2) at 52% utilization at the floorplan. A later RTL change needs a reason from a report, a review or a failing test.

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
