# sf_slice

`sf_slice` is one slice of the coherent fabric's snoop filter. It tracks which of six agents may hold each 32-byte sector of 4,096 lines of 128 bytes, in two banks of 256 sets by 8 ways held in eight 256x128 SRAMs under SEC-DED, answers one lookup per cycle from the home node with the per-agent presence of the touched sectors, and back-invalidates the lines it must drop. It is built flat on ASAP7 with the seven-layer stack (M1 to M7) at 1.0 GHz. The plan is `doc/spec.rst`, the ports, messages and registers are in `doc/interface.rst`, and `doc/integration.rst` holds the notes for chip integration.

![sf_slice, release 1.1](runs/release_1.1_small.png)

Release 1.1, the final database of run r16 (`make picture-eco1`, full size in `runs/release_1.1.png`): the eight SRAMs along the north edge, M7 straps in column pairs (VDD red, VSS blue) over the bump sites, the routed `clk_core` trunk in black with its buffers in yellow and the two stages below it in orange, cells tinted by unit, and the 44 cells of the release 1.1 ECO in magenta.

## Release 1.1

Release 1.1 adds two sticky bits to `STATUS` (0x0C): bit 1 is set by every corrected error and bit 2 by every uncorrectable error that the four `ECC_COUNT` registers count, so that an error handler reads one register per slice. Writing 1 clears a bit unless an error of its kind is counted at the same edge, and `rst_core_n` clears both (`doc/interface.rst`, Register port).

The change is a functional ECO on the final database of release 1.0, whose RTL, testbench and scripts stay as they were, so that `make` still rebuilds release 1.0. The RTL, testbench and reference model change is `eco/status_errors.patch`, which `make` applies to a copy of the sources in `build/eco1/source`. The patched RTL is synthesized with release 1.0's settings. `scripts/eco_patch.py` finds its changed logic by simulating both netlists, and `scripts/eco_prove.py` proves the result with Yosys SAT. `scripts/functional_eco.tcl` places the new cells in free sites with every release 1.0 cell locked, clocks the two new registers from the leaf of `status_refused`, stitches them into scan chains 3 and 4, and routes the touched nets again. The finishing, view and check scripts of release 1.0 then run unchanged on the ECO's database in the stage folder `build/eco1`. Its sign-off configuration `signoff/sf_slice_eco1.toml` includes the same locked limits, proves the ECO netlist against the patched netlist, and holds the database to release 1.0's pins, outline, placement and clock tree.

| ECO of release 1.1 | figure |
|---|---|
| cells added | 44, 5.42 um2: 2 `SDFHx1` registers, 10 `OA22x2`, 4 `OA222x2`, 4 `OA211x2`, 8 `AND4x1`, 2 `AND5x1`, 1 `AND3x1`, 2 `AO21x1`, 2 `AOI21x1`, 6 `INVx1`, 1 `NAND2x1`, 2 `OR2x2` |
| cells removed | 19 gates of the old read data of bits 1 and 2, which drive nothing after the change |
| cells moved or resized | 0 |
| nets routed again | 145 by the ECO, 210 whose wires changed by the sign-off command's count (the detailed router also moves neighbours) |
| layers changed | the base layers Active, GCut, LIG, LISD, SDT, SLVT and LVT, V0, and every metal and via from M1 to M7 (`make eco-layers`) |
| layers unchanged | well, fin, gate, Nselect, Pselect and the boundary |

Release 1.0 has no spare cells, so this is an all-layer ECO: new base cells are placed, and a foundry would make the changed base masks and every metal and via mask again. Release 1.1 is the database built from commit dd53dcf in run r16 (`runs/r16_release_1_1.rst`).

## Release 1.0

Release 1.0 is the database built from commit cb645d7 in run r15 (`runs/r15_release.rst`). From a clean checkout of that commit, with an empty build folder and an empty HOME, `make signoff SIGNOFF_FLAGS=--record` ended in SIGNOFF PASS with every project check passing, `make handoff` built the hand-off set and passed both of its checks, and `signoff run signoff/sf_slice.toml --release` on the same build passed. Run r16 rebuilt it from the release 1.1 commit with every stage database's SHA-256 equal to r15's (`runs/release_1.0.sha256`, `make rebuilt-1.0`). `make handoff-1.0` builds its hand-off set.

## Targets

Figures of run r16 for release 1.1, commit dd53dcf, beside those of run r15 for release 1.0, commit cb645d7.

| target | limit | release 1.0 (r15) | release 1.1 (r16) |
|---|---|---|---|
| setup at SS 0.63 V 100 C with OCV, `func` | WNS >= 0 | +14.3 ps | +14.1 ps, worst over every mode and corner (`signoff` slack) |
| hold at SS and FF | >= 0 | +6.3 ps | +6.3 ps, worst over every mode and corner |
| `clk_core` insertion delay | <= 350 ps | 313.7, 248.8, 215.9 ps | 313.7 ps at SS, 248.7 at TT, 215.9 at FF (`scripts/clock_report.tcl`, final SPEF, func and shift) |
| `clk_core` skew, macro clock pins included | <= 80 ps | 66.7, 57.2, 55.7 ps | 66.7 ps at SS, 57.2 at TT, 55.7 at FF |
| clock slew on every tree pin | <= 60 ps at SS | 46.8 ps | 46.8 ps at SS over 10,562 `clk_core` and 92 `clk_cfg` tree pins |
| SLVT share of cells | <= 32% | 22.8% | 22.8% (10,296 of 45,249 cells, `scripts/check_slvt.tcl`) |
| static IR drop, VDD and VSS | <= 3% | 1.62%, 1.39% | VDD 1.62% (11.4 mV), VSS 1.39%, at the 72 bump-site points of each net (`signoff` ir) |
| shapes on M8, M9, V7, V8 | none | none | none in the GDS or the LEF abstract (`scripts/check_upper_metal.py`) |
| die area | 34,770 to 34,970 um2 | 34,868 um2 | 34,868 um2 (`signoff` goals) |
| utilization at the floorplan | 52% | 52.2% | 52.2% (core 223.40 x 148.80 um, die 227.72 x 153.12 um, `scripts/check_floorplan.tcl`) |
| placed instances | about 50,000 | 45,288 | 45,313 standard cells and 8 SRAMs placed at the end; 44,557 before the tree at `BIQ_DEPTH` 28, the largest accepted depth (r04) |
| ECO cells moved | 0 (`[[goal]]`) | | 0 |
| ECO cells added | at most 88 (`[[goal]]`) | | 44 |
| ECO nets routed again | at most 290 (`[[goal]]`) | | 210 |
| timing model against the flat database, SS, `func` | within 2 ps in every port group | within 1.13 ps | within 1.13 ps in setup and hold of all five groups (`scripts/check_model.tcl`) |
| `lookups_per_cycle` | >= 0.99 | 1.0 | 1.0 in both slot phases |
| `random_lookups_per_cycle` | reported | 0.944 | 0.944 |
| `idle_latency_cycles` | <= 8 | 7 | 7 |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | 30 of 30, 18 of 20; the survivors change no output (`doc/spec.rst`) |
| coverage | 90% lines and branches | 100% and 100% | 100% and 100% |

Power at the workload is 59.2 mW in release 1.1 and 59.3 mW in release 1.0 (42.8 mW of it the SRAMs' stated power), and the standard cells take 7,232.0 um2 in release 1.1 against 7,228.9 um2.

## Hand-off

`make handoff` builds `build/handoff/` from the final database of release 1.1: the GDS, the LEF abstract (outline, 354 signal pins as placed, VDD and VSS on their 36 M7 straps each, obstructions on M1 to M7), the Liberty models of `func` at SS, TT and FF (a late and an early library at each corner, `scripts/timing_model.tcl`), the netlist, the SPEF, the SDC of `func` and `shift`, the platform set-up script and a manifest with the release, the commit and the SHA-256 of every file. It checks the abstract against the database (`scripts/check_abstract.tcl`) and the models of SS, TT and FF against the flat timing of every port group (`scripts/check_model.tcl`), and `make test-check-abstract` and `make test-check-model` show each check failing on a bad input. `make handoff-1.0` builds release 1.0's set. `doc/integration.rst` holds the notes for chip integration.

## Status

Closed: release 1.1 is signed off. `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of dd53dcf (run r16, `runs/r16_release_1_1.rst`) rebuilt release 1.0 with every stage database equal to r15's, applied the ECO, and ended in SIGNOFF PASS for `sf_slice` and for `sf_slice-eco1`. The project's own checks pass on both final databases: clock report (insertion, skew and clock slew at SS, TT and FF in both modes), scan shift of the eight chains, four-state reset check of the RTL and the final netlist, SLVT share, floorplan and utilization, and no M8/M9 shapes. `make handoff` built release 1.1's set with both checks passing, and `signoff run signoff/sf_slice_eco1.toml --release` passed on the same build. `signoff/pending` is empty. The review of release 1.1 (E1 to E8 in `doc/design_review.rst`) is closed as listed there. Release 1.0 stays closed as recorded in `runs/r15_release.rst`, with the closure review C1 to C8, the specification and its review table (R1 to R28), the two Murphi models, the testbench with coverage and mutants, the seven-layer platform, the constraints for `func` and `shift`, and the stages from synthesis to the hand-off set.

Open:

- The proofs of the netlist patch (`make eco-prove` and `make eco-prove-all`, commit 1e5d74a) are not part of `make signoff`. They were run by hand on r16's build and passed (6 touched pins, and 5,912 register inputs and output ports by SAT with 13,102 more built of the same cells).
- The netlist patch rests on simulation until the proof runs: a decode against a wide constant outside its patterns (0xFF0C, for example) would be missed (E3). A changed clock, a changed output port, a new tie cell and an `assign` statement stop the ECO or are handled, but none of these cases was run (E4, E6).
- The ECO's detailed route can stop with DRT-1231 on untouched nets, as release 1.0's routing ECO does, and restarts in a new session with those nets rerouted. r16's functional ECO did not stop. Release 1.0's ECO needed two such restarts in r15 and r16, and a third would end it. The cause in the router was not found.
- Release 1.0's routed database reads -13.3 ps of setup at the ECO's extraction, which its routing ECO repairs (C5). The trunk's tracks are not reserved ahead of signal routing.
- The drc check judges the command's sample of windows, and paths through the SRAMs rest on their typical-only views, as the command's report notes.

`runs/signoff.csv` holds r16's figures of both configurations. Commits after dd53dcf add the proof targets of the netlist patch (1e5d74a) and change the documents and records only.

RTL freeze: the RTL of commit 6d14057 is frozen as release 1.0, and release 1.1 changes it only through `eco/status_errors.patch`. Outline figures: synthesized cell area 5,764 um2 (17,000 um2 with the macros, r04), 44,557 placed instances before the clock tree (r04), `BIQ_DEPTH` 28, die 227.72 x 153.12 um and core 223.40 x 148.80 um (about 3:2) at 52% utilization at the floorplan.

## Use

The project needs the installed tools: `signoff` (the sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module in `$PYTHON_EXE`, and the ASAP7 platform of ORFS. `make model` also needs Rumur (Debian package `rumur`). The ECO needs `patch` and Python's `numpy`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, the checks' failure cases, the flow through placement, `signoff run --early` and the floorplan check |
| `make bench` | `signoff run signoff/sf_slice.toml --only lock,design,bench` |
| `make place` | platform, synthesis, floorplan, power grid, scan swap, placement and stitching |
| `make model` | the two Murphi models, eleven cases, outside CI |
| `make cts route eco finish views` | clock tree, routing, ECO, GDS and hand-off views |
| `make clock-report` | insertion, skew and clock slew of the final database at SS, TT and FF in both modes |
| `make hold-classes` | hold buffers of the final database by path class |
| `make bench-eco1` | the bench of the patched sources, `--only lock,design,bench` of `signoff/sf_slice_eco1.toml` (in `make ci`; `bench-eco1-full` adds coverage and mutants) |
| `make eco-stage eco-views` | patched sources, their synthesis, the netlist patch and the functional ECO of release 1.1, then its GDS and views in `build/eco1` |
| `make eco-prove` | the SAT proof of the netlist patch (`eco-prove-all` proves every register input; `test-eco-prove` fails on a damaged patch) |
| `make eco-layers` | the layers on which the GDS of release 1.1 differs from release 1.0's |
| `make rebuilt-1.0` | every stage database against release 1.0's SHA-256 (`test-rebuilt-1.0` fails on a wrong sum) |
| `make handoff` | release 1.1's hand-off set in `build/handoff` with its manifest, and the checks of the abstract and the timing model (`handoff-1.0` for release 1.0) |
| `make signoff` | every stage from the committed files, release 1.0 and the ECO of release 1.1, the rebuild check of release 1.0, the project's own checks on both final databases (clock report, scan shift, four-state reset check, SLVT share, floorplan and utilization, no M8/M9 shapes) and the whole `signoff run` of both configurations into `build/signoff` |
| `make picture-placed` | the layout picture of the placed database (`picture-final` for release 1.0's final one, `picture-eco1` for release 1.1's) |

Build results go to `build/`. A stage is redone when the content of its inputs changes.
