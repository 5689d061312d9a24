# sf_slice

`sf_slice` is one slice of the coherent fabric's snoop filter. It tracks which of six agents may hold each 32-byte sector of 4,096 lines of 128 bytes, in two banks of 256 sets by 8 ways held in eight 256x128 SRAMs under SEC-DED, answers one lookup per cycle from the home node with the per-agent presence of the touched sectors, and back-invalidates the lines it must drop. It is built flat on ASAP7 with the seven-layer stack (M1 to M7). Releases 2.0 and 2.1 run `clk_core` at 1066.7 MHz (937.5 ps, the CK of LPDDR5X-8533) in release 1.x's slot, and releases 1.0 and 1.1 ran it at 1.0 GHz. The plan is `doc/spec.rst`, the ports, messages and registers are in `doc/interface.rst`, and `doc/integration.rst` holds the notes for chip integration of release 2.1.

![sf_slice, release 2.1](runs/release_2.1_small.png)

Release 2.1, the final database of run r22 (`make picture-final`, full size in `runs/release_2.1.png`): the eight SRAMs along the north edge, M7 straps in column pairs (VDD red, VSS blue) over the bump sites, the routed `clk_core` trunk in black with its buffers in yellow and the two stages below it in orange, cells tinted by unit, and the 812 spare cells in green with black outlines (their ties are not marked).

## Releases

Each release is rebuilt from a checkout of its commit, beside the lock folder, with an empty build folder.

| release | commit | run | content | rebuild |
|---|---|---|---|---|
| 1.0 | cb645d7 | r15 (`runs/r15_release.rst`) | the slice at 1.0 GHz, signed off | `git checkout cb645d7 && make signoff && make handoff` |
| 1.1 | dd53dcf | r16 (`runs/r16_release_1_1.rst`) | release 1.0 with `STATUS` bits 1 and 2, as a functional ECO on release 1.0's database, signed off | `git checkout dd53dcf && make signoff && make handoff` (rebuilds release 1.0, checks its stage databases against `runs/release_1.0.sha256`, and applies the ECO) |
| 2.0 | 866e9c0 | r21 (`runs/r21_release_2_0.rst`) | release 1.1's function at 1066.7 MHz in release 1.x's slot, a new database built through the whole flow, with spare cells, signed off | `git checkout 866e9c0 && make signoff && make handoff` |
| 2.1 | e52af55 | r22 (`runs/r22_release_2_1.rst`), rebuilt in one run as r23 (`runs/r23_clean_build_2_1.rst`) | release 2.0 with three faults against the interface specification mended, a new database built through the whole flow, signed off | `git checkout e52af55 && make signoff && make handoff` |

Releases 1.0, 1.1 and 2.0 carry the three faults that release 2.1 mends (below). Their `sf_biq` and `sf_regs` hold the same lines at cb645d7, dd53dcf and 866e9c0, and the bench's new phases fail on release 2.0's RTL.

## Release 2.1

Release 2.1 is release 2.0 with three faults against the interface specification mended. None is reached by a home node, agents and network that keep every rule of the interface, but the first two lose state that the interface promises and the third makes one register read contradict itself.

- **Early acknowledgment.** An acknowledgment that the slice samples at or before the edge that launches its probe's flit was taken. The entry then retired while its probe was still to leave, a lookup of the victim's line was answered before the agent had acknowledged, and the entry's index could pass to a second live victim. The queue now keeps the probe of the cycle and the probe launched at the last edge and leaves their agents out of the acknowledgment match, so a probe is outstanding from the edge after its launch. Such an acknowledgment is dropped and counted in `ACK_DROPPED`, for a probe sent straight from the victim register and for one that waited for a credit.
- **`ERR_INJECT` setting lost.** A write of `ERR_INJECT` performed at the edge at which the bank's write register took a write-back of the previous setting was disarmed a cycle later by that write-back's report. A report in the cycle after a write now leaves the new setting armed.
- **`BIQ_LEVEL` mark.** A read could show the high-water mark one below the occupancy, in the cycle after the occupancy rose past it. The read now returns the occupancy as the mark in that cycle.

The mends add 35 flip-flops to the queue's RTL (34 in the netlist, below) and no stage to any path, and keep every latency, order rule and the full-rate condition. Each fault has a bench phase that fails on release 2.0's RTL and a `[[fault]]` entry of the sign-off configuration that undoes its mend (`doc/spec.rst`, Verification). The lockstep test now compares the RTL with that of 7350c4e carrying the same mends (`tests/lockstep/interface_mends.patch`). The interface specification states the edge from which a probe is outstanding, the high-water mark's meaning and five other rules that it left open, and the integration notes restart functional operation after scan with both resets.

The layout is a new run through the whole flow at release 2.0's limits and level (`sf_slice_8533`), with release 2.0's scripts, outline, pins and macro places. A step after the routing ECO (`scripts/eco_vias.tcl`) routes again every net whose VIA12 lies within 23 nm, corner to corner, of a V1 cut inside a pin, which the kit's rule V1.S.2 forbids and the router's technology LEF does not hold (`doc/spec.rst`, V1 corner spacing). In r22 it routed one clock net again. No ECO of release 2.0's database is made.

## Release 2.0

Release 2.0 is the slice for the SoC's faster grade. It takes release 1.x's slot, so the chip floorplan can take either release, and it has release 1.1's function and ports, with every count of `clk_core` cycles 6.25% shorter in time (`doc/integration.rst`, Release 2.0). What changed from release 1.1:

- **Clock.** `clk_core` in `func` is 937.5 ps, in the SDC's period table and in `design.json`, so the bench runs at 0.9375 ns on the RTL and in gate simulation. The port delays outside the slice stay 400 ps (`hn_*`), 550 ps (`prb_*`) and 4 ns (`cfg_*`, scan), so the paths inside lose the whole 62.5 ps, and the clock-domain bounds are one `func` core period, 937.5 ps. The sign-off configuration is `signoff/sf_slice_8533.toml` at level `sf_slice_8533`, with the locked limits `signoff/sf_slice_8533.limits.toml`.
- **RTL for timing.** Nine changes rebuild the control paths that placement repair had to rebuild at 937.5 ps, each against the report that called for it (`doc/spec.rst`, Timing): the ingress's field check and reservation bit registered with the request, the banks' E4 error summaries, the conflict tracker's compare a cycle ahead, each bank's first probe, the queue's free entry picked a cycle ahead with a bypass for the entry that retires at that edge, two copies of the arrival line, the acknowledgment decoded on the way in, the credit select and a bank-local copy of the reset for the write registers. No change moves a stage of the lookup or widens the conflict window, and the queue's cycle budget holds. A lockstep test (`make lockstep`) ran the released RTL beside the RTL before the changes for 2,400,000 `clk_core` cycles with no mismatch at any port, and the changes are reviewed in `doc/design_review.rst`.
- **Placement.** Repair works on the legalized placement, to a 25 ps margin, and the tree's and global route's setup margins (20 and 35 ps) are the losses measured in release 1.x (`doc/spec.rst`, Setup repair margins).
- **SDC limits.** Every transition is limited to 200 ps and every fanout to 24 in both modes, derived from the period and the library (`doc/spec.rst`, Constraints). The sign-off configuration names the same values, so its sdc and electrical checks hold the SDC and the extracted layout to them.
- **Floorplan.** The die is the slot's outline, 227.718 x 153.12 um, given in the settings, and the pins and macros stand at release 1.1's places, from a table generated from release 1.1's abstract and final DEF (`constraints/sf_slice_slot.tcl`, `scripts/slot_table.tcl`). `make check-floorplan` compares the die, the macros and every pin with the table, and reports the utilization as a result.
- **Spare cells.** 799 spare cells and 161 tie cells in every unit's region (`doc/spec.rst`, Spare cells, and below).
- **Routing.** The clock trunk is routed alone in a first session, and the signal nets are routed around its kept wires. The routing ECO removes ahead of each detailed route the wires of nets that meet a pin only beyond an edge of the router's workers, which is the cause of release 1.x's DRT-1231 stops, and repairs hold under 3 ps (`doc/spec.rst`, Routing ECO and DRT-1231).

The release was built by run r21 from a clean checkout of commit 866e9c0, with an empty build folder and an empty HOME (`runs/r21_release_2_0.rst`). `make signoff SIGNOFF_FLAGS=--record` ended in SIGNOFF PASS (29 checks passed; frozen, antenna, rebuilt, levels and record not applicable) with every project check passing, `make handoff` built release 2.0's set and passed both of its checks, and `signoff run signoff/sf_slice_8533.toml --release` on the same build passed (30 checks, the record of 18 figures among them). The routing ECO ran in one session with no DRT-1231 stop. `runs/signoff.csv` is committed from that run.

## Targets

Figures of run r22 for release 2.1 (commit e52af55), beside those of run r21 for release 2.0 (commit 866e9c0), both with `clk_core` at 937.5 ps.

| target | limit | release 2.1 (r22) | release 2.0 (r21) |
|---|---|---|---|
| setup at SS 0.63 V 100 C with 5% OCV and 30 ps uncertainty, `func` and `shift` | WNS >= 0 | +28.5 ps (`func`, SS), +70.6 ps in `shift` | +20.8 ps |
| hold at SS and FF, 8 ps uncertainty | >= 0 | +3.8 ps (FF, both modes), +11.6 ps at TT, +21.7 ps at SS | +2.4 ps |
| placed setup WNS at SS before the clock tree, after legalization | >= +20 ps | +48.9 ps | +54.6 ps |
| `clk_core` insertion delay, SS, TT, FF | <= 350 ps | 300.3, 236.3, 203.1 ps | 311.4, 246.5, 213.1 ps |
| `clk_core` skew, macro clock pins included, SS, TT, FF | <= 80 ps | 46.7, 41.6, 40.1 ps | 65.3, 59.2, 57.6 ps |
| clock slew on every tree pin | <= 60 ps at SS | 43.5 ps over 10,880 `clk_core` and 92 `clk_cfg` tree pins | 43.2 ps |
| data transition and fanout | 200 ps and 24 (SDC) | 0 pins over at every corner in both modes, worst data slew 186.2 ps at SS, largest fanout 24 | 0 pins over, worst data slew 184.2 ps at SS |
| SLVT share of cells | <= 32% | 20.0% (9,736 of 48,686 cells, the 812 LVT spares apart) | 20.6% |
| static IR drop, VDD and VSS | <= 3% | 1.63% (11.4 mV), 1.45% (10.1 mV) | 1.64%, 1.60% |
| shapes on M8, M9, V7, V8 | none | none in the GDS or the LEF abstract | none |
| die | 227.72 x 153.12 um, 34,770 to 34,970 um2 | 227.718 x 153.12 um, 34,868 um2 | 227.718 x 153.12 um, 34,868 um2 |
| pins and macros at release 1.1's places | all | 354 pins and 8 macros (`make check-floorplan`) | 354 pins and 8 macros |
| utilization | reported | 52.8% at the floorplan, 55.3% placed, 57.27% final (57.59% with the spares) | 52.5%, 54.9%, 56.96% (57.28%) |
| placed instances | about 50,000 | 49,725 placed cells (the sign-off command's count) and 8 SRAMs | 48,777 and 8 SRAMs |
| timing model against the flat database, SS, TT, FF | within 2 ps in every port group | within 1.13, 0.88, 0.55 ps in setup and hold of all five groups | within 1.11, 0.71, 0.55 ps |
| `lookups_per_cycle` | >= 0.99 | 1.0 | 1.0 |
| `random_lookups_per_cycle` | reported | 0.944 | 0.944 |
| `idle_latency_cycles` | <= 8 | 7 | 7 |
| `BIQ_DEPTH` | 28 | 28 | 28 |
| mutants | 26 of 30, 14 of 20 | 29 of 30 and 18 of 20 in `make signoff`, 29 of 30 and 18 of 20 in the release check, 30 of 30 and 18 of 20 in `make bench` | 29 of 30 and 18 of 20 |
| coverage | 90% lines and branches | 100% and 100% | 100% and 100% |
| scan chains | every flip-flop, shift through each | 7 chains of 1,264 to 1,265 and one of 72, each shifted (`make scan-shift`) | 7 chains of 1,259 to 1,260 and one of 72 |
| spare cells | a release 1.1 change in every unit's region | 812 spares and 163 ties, all in their regions (`make check-spares`) | 799 spares and 161 ties |
| drc, V1.S.2 | none (stock blocks have none) | none in the command's sample (74 of 368 windows), and no router VIA12 within 23 nm of a pin's V1 cut on the whole die | none in the sample |

Insertion, skew and clock slew come from `scripts/clock_report.tcl` on the final SPEF in `func` and `shift` (both give the same figures), SLVT from `scripts/check_slvt.tcl`, utilization from `scripts/check_floorplan.tcl` and `scripts/check_spares.tcl`, and the rest from the sign-off command. Paths that touch the SRAMs rest on their typical-only timing view and are estimates.

Power at the workload at 1066.7 MHz is 62.24 mW (the sign-off command's power check at TT, `func`, with the activity of the bench's sustained workload), of which 44.3 mW is the SRAMs' stated power, against 62.05 mW in release 2.0.

## Spare cells

Releases 2.0 and 2.1 are bases that later releases change by metal-only ECOs. Every unit's region holds a change group that repeats release 1.1's change cell for cell (2 `SDFHx1` and 42 gates of its AND, OR, AO, OA, NAND, AOI and inverter types, with 11 `TIELOx1`), and further groups of 13 general cells (`SDFHx1`, `INVx1`, `NAND2x1`, `NOR2x1`, `OR2x2`, `AND2x2`, `AO22x1`, `AOI22x1`, `OA21x2`, `OAI22x1`, `XOR2x1`, `BUFx2`) follow the units' cell counts. Every spare is LVT, inputs are tied low, outputs are open, and the spare gates and ties are `dont_touch`. The spares are named `spare_<unit>_<index>` and counted apart in every figure of the project's scripts. `doc/spec.rst` (Spare cells) derives them.

| unit | spares | ties | area (um2) |
|---|---|---|---|
| `u_bank0` | 174 | 31 | 22.53 |
| `u_bank1` | 174 | 31 | 22.53 |
| `u_biq` | 109 | 21 | 14.22 |
| `u_conflict` | 83 | 17 | 10.89 |
| `u_ingress` | 70 | 15 | 9.23 |
| `u_egress` | 57 | 13 | 7.57 |
| `u_regs` | 57 | 13 | 7.57 |
| `u_cfg_port` | 44 | 11 | 5.90 |
| `u_reset_sync` | 44 | 11 | 5.90 |
| total | 812 | 163 | 106.3 (0.32% of the core) |

`make check-spares` found every spare in its unit's region on r22's final database, every input tied, every output open and at most 16 loads on a tie, and `make test-check-spares` shows it failing on damaged spares and on a larger rule. The spares are green with black outlines in the picture above.

## Hand-off

`make handoff` builds `build/handoff/` from the final database of the build: the GDS, the LEF abstract (outline, 354 signal pins as placed, VDD and VSS on their 36 M7 straps each, obstructions on M1 to M7), the Liberty models of `func` at SS, TT and FF (a late and an early library at each corner, each corner written in a session of its own by `scripts/timing_model.tcl`), the netlist, the SPEF, the SDC of `func` and `shift`, the platform set-up script and a manifest with the release (`RELEASE`, 2.1 by default), the commit and the SHA-256 of every file. It checks the abstract against the database (`scripts/check_abstract.tcl`) and the models of SS, TT and FF against the flat timing of every port group (`scripts/check_model.tcl`), and `make test-check-abstract` and `make test-check-model` show each check failing on a bad input. The delivered sets are those of the releases, built in a checkout of their commits. `doc/integration.rst` holds the notes for chip integration of release 2.1.

## Status

Closed:

- Release 2.1 is signed off at 1066.7 MHz (run r22, commit e52af55): `make signoff SIGNOFF_FLAGS=--record` ended in SIGNOFF PASS for `sf_slice_8533` (29 checks passed; frozen, antenna, rebuilt, levels and record not applicable) with every project check passing, `make handoff` built release 2.1's set with both of its checks passing, and `signoff run signoff/sf_slice_8533.toml --release` on the same build ended in SIGNOFF PASS (30 checks passed, the record of 18 figures among them). Every target holds at 937.5 ps, with setup at +28.5 ps and hold at +3.8 ps. `signoff/pending` is empty.
- The three faults of release 2.0 against the interface specification are mended in the RTL, each with a bench phase and a fault entry that fail on release 2.0's RTL, and the design review's row T5 (`ERR_INJECT` against the same-edge write-back) is closed by one of them.
- The interface specification states the edge from which a probe is outstanding, what `BIQ_LEVEL` counts, the order of a rejected request, the largest number of unspent probe credits, the refused `WAY_DISABLE` write and the victim pointer after reset, and the integration notes restart after scan with both resets.
- The placed WNS before the tree is +48.9 ps at SS on the legalized placement, against the goal of +20 ps.
- The die is the slot's 227.718 x 153.12 um with every pin and macro at release 1.1's place, held by `make check-floorplan` and the sign-off goals on die width and height.
- Spare cells stand in every unit's region, each with at least one change of release 1.1's size, and `make check-spares` passes on the final database.
- The SDC limits every transition to 200 ps and every fanout to 24, and the sign-off command's sdc and electrical checks hold the SDC and the layout to them.
- The routing ECO completes in one session, and the V1 corner spacing step leaves no router VIA12 within 23 nm of a pin's V1 cut.
- A rejected request behind requests held by a waiting victim is answered at the idle latency, checked by a bench phase of `same_set` and the fault entry `rejected_request_ordered`.
- Release 2.1's database is rebuilt from an empty build folder in one run. r23, a clone of 55fb26a with an empty build folder and HOME, made the same synthesized netlist and the same placed, tree, routed and final databases as r22 (the same SHA-256), and a GDS with the same layout (`strmcmp`). Its `make signoff SIGNOFF_FLAGS=--record` ended in SIGNOFF PASS (29 checks passed) with every project check passing, and `make handoff` passed both checks (`runs/r23_clean_build_2_1.rst`). `signoff run signoff/sf_slice_8533.toml --release` on the same build ended in SIGNOFF PASS (30 checks passed, the record of 18 figures among them).
- `.ci/run` passed on a clean clone of 483ed45 with an empty HOME, 12 of its 12 steps, in 23.9 minutes. The bench step took 12.3 minutes, and memory peaked at 20.3 GB. The submission before had failed CI: at twelve jobs the faults check built its eleven copies at once and the out-of-memory killer stopped two of the compilers, so `BENCH_JOBS` is now 6. The ecc test now runs in a process of its own, which halves the largest function that Verilator builds. The bench compiles in 82 s instead of 221 s, and all twelve runs print the same lines as before, apart from the source line of `$finish` and the wall time. `make bench` at 483ed45 passed with the same figures (three jobs, beside r23's detailed route).

Open:

- The bench takes the same edge of a clear and a counted error from its `ECC_COUNT` sweep, so a copy in which both the `ECC_COUNT` and the `STATUS` clears win is not caught (T4 in `doc/design_review.rst`). Clearing `BIQ_LEVEL` or `ACK_DROPPED` at the edge of their events is not tested (T6).
- The mutants check draws one mutant that holds `arrival_ordered` at 1 only where Yosys keeps the inverter of `~arrival_reject` (`rtl/sf_ingress.sv` line 115). It passed every run, the new phase of `same_set` included. It survived in r22's `make signoff` and release check and in r23's release check (29 of 30), and in `make bench` and r23's `make signoff` the command set it aside by rule without proof and drew another (30 of 30). The faulty copy in which every arrival is ordered (`tests/cases/rejected_request_ordered.patch`) fails `same_set`. The control mutants that survive are those of release 1.x (`prb_rx_valid` stuck at 1 in the receiver's gate enable, and a capture gate's enable stuck at 1).
- The cause of release 1.x's DRT-1231 stops lies in OpenROAD's detailed router, which takes a pin into a worker by its existing wire but looks for the pin's access point only inside that worker (`doc/spec.rst`, Routing ECO and DRT-1231). The ECO works around it by routing such nets again (8 in r22), and keeps its restart in a new session for any other case.
- The router's technology LEF does not hold V1.S.2. The step after the ECO measures router VIA12 against pin cuts on the whole die, but two router vias are left to the router's own spacing, and the drc check judges the command's sample of 74 of 368 windows.
- The trunk is routed alone before the signal nets, but the second session's detailed router still moved 3.6 um of its 1,052.8 um near the pins of 3 of its 26 nets (r22).
- Hold has little margin: the sign-off command read +3.8 ps at FF, on a bank's write register into an SRAM's write data pin, and the ECO's own extraction +5.1 ps, just above the 3 ps floor at which it repairs.
- Paths through the SRAMs rest on their typical-only views, as the command's report notes.
- Synthesis merges the queue's new `launch_valid` register with the egress's `prb_tx_valid` register, which has the same input, so the `prb_tx_valid` port is driven from the queue in the middle of the die. The port meets its budget, but with less room: the flat timing of the `prb_tx_` group has 20.8 ps of setup slack at SS in `make handoff`'s model check, against 188.2 ps in r21. A later release can feed the queue from the egress's register instead.
- Releases 1.0, 1.1 and 2.0 were not rebuilt for release 2.1. Release 2.0's RTL was rebuilt through the clock tree from a clean checkout of 866e9c0, with the same 40,956 cells and 799 spares as r21.
- The procedure that compares the trunk's wires shape by shape (`wire_shapes`) is written twice, in `scripts/route.tcl` and `scripts/eco.tcl`.
- CI takes 23.9 minutes against its aim of 20, and the bench step's builds are about half of it. Verilator builds each process of the testbench as one function with every task inlined, and refuses to take a task out of line while it reads the testbench's own variables (IMPURE). The two processes of the test sequence therefore still take about 80 s to compile, and a shorter build needs the test sequence restructured.

`runs/signoff.csv` holds r22's figures for `sf_slice_8533` beside r16's for `sf_slice`. Commits after e52af55 change the documents, the records, the pictures, the bench's job count (55fb26a) and the testbench's processes (483ed45), and no input of a flow stage.

RTL of release 2.1: the main line's RTL at commit e52af55, release 2.0's with the three mends. Outline of releases 1.x and 2.x: die 227.72 x 153.12 um and core 223.40 x 148.80 um, `BIQ_DEPTH` 28.

## Use

The project needs the installed tools: `signoff` (the sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module in `$PYTHON_EXE`, and the ASAP7 platform of ORFS. The sign-off command's faults check needs `patch`. `make model` also needs Rumur (Debian package `rumur`).

| command | what it does |
|---|---|
| `make ci` | the test command: bench with coverage, mutants and faults, the checks' failure cases, the flow through placement, `signoff run --early`, the floorplan check, scan shift and the spare check on the placed database |
| `make bench` | `signoff run signoff/sf_slice_8533.toml --only lock,design,bench,coverage,mutants,faults` |
| `make place` | platform, synthesis, floorplan, power grid, scan swap, global placement, spare cells, placement and stitching (`CORE_PERIOD_PS=1000` builds at release 1.x's period for a study) |
| `make endpoint-classes` | the 20 worst setup endpoints of the placed database by class and unit (`ENDPOINT_DATABASE` and `ENDPOINTS` choose another database and count) |
| `make model` | the two Murphi models, eleven cases, outside CI |
| `make lockstep` | the RTL beside that of 7350c4e, before the changes for timing, with the three interface mends, on the same inputs for 2,400,000 cycles (`make test-lockstep` runs two faulty copies) |
| `make cts route eco eco-vias finish views` | clock tree, routing (the trunk first), routing ECO, V1 corner spacing, GDS and hand-off views |
| `make clock-report` | insertion, skew and clock slew of the final database at SS, TT and FF in both modes |
| `make check-spares` | the spare cells of every unit against release 1.1's change, their ties and open outputs |
| `make hold-classes` | hold buffers of the final database by path class |
| `make handoff` | the hand-off set in `build/handoff` with its manifest, and the checks of the abstract and the timing model |
| `make signoff` | every stage from the committed files, the project's own checks on the final database (clock report, scan shift, four-state reset check, SLVT share, floorplan and utilization, no M8/M9 shapes, spare cells) and the whole `signoff run` into `build/signoff` |
| `make picture-placed` | the layout picture of the placed database (`picture-final` for the final one) |

Build results go to `build/`. A stage is redone when the content of its inputs changes.
