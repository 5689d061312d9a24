# sf_slice

`sf_slice` is one slice of the coherent fabric's snoop filter. It tracks which of six agents may hold each 32-byte sector of 4,096 lines of 128 bytes, in two banks of 256 sets by 8 ways held in eight 256x128 SRAMs under SEC-DED, answers one lookup per cycle from the home node with the per-agent presence of the touched sectors, and back-invalidates the lines it must drop. It is built flat on ASAP7 with the seven-layer stack (M1 to M7) at 1.0 GHz. The plan is `doc/spec.rst`, the ports, messages and registers are in `doc/interface.rst`, and `doc/integration.rst` holds the notes for chip integration.

![sf_slice, main line](runs/main_line_small.png)

The main line's final database of run r19 (full size in `runs/main_line.png`, release 1.1's in `runs/release_1.1.png`): the eight SRAMs along the north edge, M7 straps in column pairs (VDD red, VSS blue) over the bump sites, the routed `clk_core` trunk in black with its buffers in yellow and the two stages below it in orange, and cells tinted by unit.

## Releases

Each release is rebuilt from a clean checkout of its commit, beside the lock folder, with an empty build folder. The main line no longer rebuilds them.

| release | commit | run | content | rebuild |
|---|---|---|---|---|
| 1.0 | cb645d7 | r15 (`runs/r15_release.rst`) | the slice at 1.0 GHz, signed off | `git checkout cb645d7 && make signoff && make handoff` |
| 1.1 | dd53dcf | r16 (`runs/r16_release_1_1.rst`) | release 1.0 with `STATUS` bits 1 and 2, as a functional ECO on release 1.0's database, signed off | `git checkout dd53dcf && make signoff && make handoff` (rebuilds release 1.0, checks its stage databases against `runs/release_1.0.sha256`, and applies the ECO) |

Release 1.1 adds two sticky bits to `STATUS` (0x0C): bit 1 is set by every corrected error and bit 2 by every uncorrectable error that the four `ECC_COUNT` registers count, so that an error handler reads one register per slice. Writing 1 clears a bit unless an error of its kind is counted at the same edge, and `rst_core_n` clears both (`doc/interface.rst`, Register port). It was built as an all-layer ECO on release 1.0's final database: 44 cells added (5.42 um2), 19 removed, none moved, 145 nets routed again by the ECO and 210 by the sign-off command's count. Its scripts (`scripts/functional_eco.tcl`, `scripts/eco_patch.py`, `scripts/eco_prove.py`) and its configuration `signoff/sf_slice_eco1.toml` stay in commit dd53dcf (`doc/spec.rst`, Functional ECO).

## Main line

The main line holds release 1.1's function in `rtl/` and `tb/` (commit cd77b4c), so that its testbench is the one that release 2.0 will be closed under. Release 2.0 runs `clk_core` at 1066.7 MHz (937.5 ps, the CK of LPDDR5X-8533) in release 1.x's slot and outline. The main line so far prepares it, with no change aimed at timing:

- The testbench holds at 0.9375 ns and at 1.0 ns (run r17, `runs/r17_bench_at_937ps.rst`). At 0.9375 ns release 1.1's bench failed the `ecc` run in 11 of 20 seeds, because it counted the `clk_core` edges of a register write from the falling `clk_cfg` edge that raises it, while the port samples it at the rising one. The bench now counts from the rising edge with both periods measured, and every wait that stands for a number of cycles counts edges (e681543). The RTL was not at fault. A review of the fix (T2 to T6 in `doc/design_review.rst`) led to core resets of whole cycles and a same-edge check of `ECC_LAST` (7dbf370). The `ecc` run passes 20 seeds at each period, and the other eleven tests pass three seeds at each. Five of the twelve runs of `design.json` run at 0.9375 ns. Three faulty copies of `sf_regs` (a `STATUS` clear that wins, bit 2 that ignores a saturated counter, an `ECC_LAST` clear that wins) are `[[fault]]` entries that the `ecc` run catches at both periods.
- The SDC takes every clock period, and every bound of one core period, from one table by mode, and `CORE_PERIOD_PS` replaces the `func` core period for a study (8c4b613). At the default the written constraints equal release 1.1's.
- At 937.5 ps the main line places with WNS -12.9 ps and TNS -43.8 ps after repair, four endpoints of `u_bank0.ecc_syndrome` failing, against +21.5 ps at 1.0 ns, with SLVT at 21.1% and 44,907 placed instances (run r18, `runs/r18_placement_at_937ps.rst`, `make place CORE_PERIOD_PS=937.5` and `make endpoint-classes`).
- The main line's own database, synthesized from its RTL at 1.0 ns and built through every stage, ended in SIGNOFF PASS with every project check passing (run r19, `runs/r19_main_line.rst`, commit f15cd04). Its setup slack is +28.7 ps and its hold slack +5.1 ps. It is not a release and has no hand-off set.

## Targets

Figures of run r19 for the main line (commit f15cd04), beside those of run r16 for release 1.1 (dd53dcf) and run r15 for release 1.0 (cb645d7).

| target | limit | main line (r19) | release 1.1 (r16) | release 1.0 (r15) |
|---|---|---|---|---|
| setup at SS 0.63 V 100 C with OCV, `func` | WNS >= 0 | +28.7 ps | +14.1 ps | +14.3 ps |
| hold at SS and FF | >= 0 | +5.1 ps | +6.3 ps | +6.3 ps |
| `clk_core` insertion delay, SS, TT, FF | <= 350 ps | 298.5, 236.5, 204.2 ps | 313.7, 248.7, 215.9 ps | 313.7, 248.8, 215.9 ps |
| `clk_core` skew, macro clock pins included, SS, TT, FF | <= 80 ps | 46.5, 40.3, 38.3 ps | 66.7, 57.2, 55.7 ps | 66.7, 57.2, 55.7 ps |
| clock slew on every tree pin | <= 60 ps at SS | 44.6 ps | 46.8 ps | 46.8 ps |
| SLVT share of cells | <= 32% | 20.8% | 22.8% | 22.8% |
| static IR drop, VDD and VSS | <= 3% | 1.48%, 1.55% | 1.62%, 1.39% | 1.62%, 1.39% |
| shapes on M8, M9, V7, V8 | none | none | none | none |
| die area | 34,770 to 34,970 um2 | 34,926 um2 | 34,868 um2 | 34,868 um2 |
| utilization at the floorplan | 52% | 52.2% | 52.2% | 52.2% |
| placed instances | about 50,000 | 45,681 cells and 8 SRAMs (sign-off's count) | 45,313 standard cells and 8 SRAMs | 45,288 standard cells and 8 SRAMs |
| ECO cells moved, added, nets routed again | 0, at most 88, at most 290 (`[[goal]]` of release 1.1) | | 0, 44, 210 | |
| timing model against the flat database, SS, `func` | within 2 ps in every port group | not run | within 1.13 ps | within 1.13 ps |
| `lookups_per_cycle` | >= 0.99 | 1.0 | 1.0 | 1.0 |
| `random_lookups_per_cycle` | reported | 0.944 | 0.944 | 0.944 |
| `idle_latency_cycles` | <= 8 | 7 | 7 | 7 |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 |
| coverage | 90% lines and branches | 100% and 100% | 100% and 100% | 100% and 100% |

Insertion, skew and clock slew come from `scripts/clock_report.tcl` on the final SPEF in `func` and `shift`, SLVT from `scripts/check_slvt.tcl`, utilization from `scripts/check_floorplan.tcl`, and the rest from the sign-off command. Power at the workload is 59.0 mW on the main line, 59.2 mW in release 1.1 and 59.3 mW in release 1.0 (42.8 mW of it the SRAMs' stated power).

## Hand-off

`make handoff` builds `build/handoff/` from the final database of the build: the GDS, the LEF abstract (outline, 354 signal pins as placed, VDD and VSS on their 36 M7 straps each, obstructions on M1 to M7), the Liberty models of `func` at SS, TT and FF (a late and an early library at each corner, `scripts/timing_model.tcl`), the netlist, the SPEF, the SDC of `func` and `shift`, the platform set-up script and a manifest with the release (`RELEASE=`, else "build of the main line"), the commit and the SHA-256 of every file. It checks the abstract against the database (`scripts/check_abstract.tcl`) and the models of SS, TT and FF against the flat timing of every port group (`scripts/check_model.tcl`), and `make test-check-abstract` and `make test-check-model` show each check failing on a bad input. The delivered sets are those of the releases, built in a checkout of their commits. `doc/integration.rst` holds the notes for chip integration of release 1.1.

## Status

Closed:

- Releases 1.0 and 1.1 are signed off, as recorded in `runs/r15_release.rst` and `runs/r16_release_1_1.rst` with their hand-off sets, and are rebuilt from their commits.
- The main line holds release 1.1's function, and its own database from commit f15cd04 is signed off at 1.0 GHz with every project check passing (r19). `signoff/pending` is empty.
- The testbench holds at 0.9375 and 1.0 ns (r17), with bench, coverage 100% and 100%, mutants 30 of 30 and 18 of 20, and faults 6 of 6 in `make bench`. The review of the fix is in `doc/design_review.rst` (T1 to T6).
- The SDC takes every period and core-period bound from one table by mode, and the placement at 937.5 ps is recorded (r18).
- A clone of f15cd04 without the lock folder passed `.ci/run` with an empty HOME: 10 passed, 15.3 minutes while the r19 run shared the machine.

Open:

- The bench takes the same edge of a clear and a counted error from its `ECC_COUNT` sweep, so a copy in which both the `ECC_COUNT` and the `STATUS` clears win is not caught (T4). No run writes `ERR_INJECT` at the edge of the write-back that applies the previous injection (T5), or clears `BIQ_LEVEL` and `ACK_DROPPED` at the edge of their events (T6).
- The floorplan derives the core from the synthesized area at 52%, so the main line's die is 228.096 um wide against release 1.x's 227.718 um (r19). Release 2.0 must keep release 1.x's outline, which the floorplan does not yet fix.
- At 937.5 ps the placed main line misses setup by 12.9 ps on four endpoints of `u_bank0.ecc_syndrome` (r18). Nothing aimed at timing has been done for release 2.0.
- The routing ECO's detailed route can stop with DRT-1231 on untouched nets and restarts in a new session with those nets routed again (once in r19, twice in r15 and r16). A third stop would end it. The cause in the router was not found. The trunk's tracks are not reserved ahead of signal routing.
- The drc check judges the command's sample of windows, and paths through the SRAMs rest on their typical-only views, as the command's report notes.
- The hand-off set and the model check were not run on the main line's database, which is not a release.
- Release 1.1's own open items (the proofs of its netlist patch run by hand, the ECO cases not run) stay with that release and its README at commit 0aae31d.

`runs/signoff.csv` holds r16's figures, and r19 passed the record check against them (18 of 18). Commits after f15cd04 change the documents and records only.

RTL freeze: the RTL of commit 6d14057 was frozen as release 1.0, and release 1.1 changed it by `STATUS` bits 1 and 2 alone, which the main line holds since cd77b4c. Outline figures of release 1.x: synthesized cell area 5,764 um2 (17,000 um2 with the macros, r04), 44,557 placed instances before the clock tree (r04), `BIQ_DEPTH` 28, die 227.72 x 153.12 um and core 223.40 x 148.80 um (about 3:2) at 52% utilization at the floorplan.

## Use

The project needs the installed tools: `signoff` (the sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module in `$PYTHON_EXE`, and the ASAP7 platform of ORFS. The sign-off command's faults check needs `patch`. `make model` also needs Rumur (Debian package `rumur`).

| command | what it does |
|---|---|
| `make ci` | the test command: bench, the checks' failure cases, the flow through placement, `signoff run --early` and the floorplan check |
| `make bench` | `signoff run signoff/sf_slice.toml --only lock,design,bench,coverage,mutants,faults` |
| `make place` | platform, synthesis, floorplan, power grid, scan swap, placement and stitching (`CORE_PERIOD_PS=937.5` for the study at 937.5 ps) |
| `make endpoint-classes` | the 20 worst setup endpoints of the placed database by class and unit |
| `make model` | the two Murphi models, eleven cases, outside CI |
| `make cts route eco finish views` | clock tree, routing, routing ECO, GDS and hand-off views |
| `make clock-report` | insertion, skew and clock slew of the final database at SS, TT and FF in both modes |
| `make hold-classes` | hold buffers of the final database by path class |
| `make handoff` | the hand-off set in `build/handoff` with its manifest, and the checks of the abstract and the timing model |
| `make signoff` | every stage from the committed files, the project's own checks on the final database (clock report, scan shift, four-state reset check, SLVT share, floorplan and utilization, no M8/M9 shapes) and the whole `signoff run` into `build/signoff` |
| `make picture-placed` | the layout picture of the placed database (`picture-final` for the final one) |

Build results go to `build/`. A stage is redone when the content of its inputs changes.
