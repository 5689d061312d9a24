# sf_slice

`sf_slice` is one slice of the coherent fabric's snoop filter. It tracks which of six agents may hold each 32-byte sector of 4,096 lines of 128 bytes, in two banks of 256 sets by 8 ways held in eight 256x128 SRAMs under SEC-DED, answers one lookup per cycle from the home node with the per-agent presence of the touched sectors, and back-invalidates the lines it must drop. It is built flat on ASAP7 with the seven-layer stack (M1 to M7). Release 2.0 runs `clk_core` at 1066.7 MHz (937.5 ps, the CK of LPDDR5X-8533) in release 1.x's slot; releases 1.0 and 1.1 ran it at 1.0 GHz. The plan is `doc/spec.rst`, the ports, messages and registers are in `doc/interface.rst`, and `doc/integration.rst` holds the notes for chip integration of release 2.0.

![sf_slice, release 2.0](runs/release_2.0_small.png)

Release 2.0, the final database of run r21 (`make picture-final`, full size in `runs/release_2.0.png`): the eight SRAMs along the north edge, M7 straps in column pairs (VDD red, VSS blue) over the bump sites, the routed `clk_core` trunk in black with its buffers in yellow and the two stages below it in orange, cells tinted by unit, and the 799 spare cells in green with black outlines (their ties are not marked).

## Releases

Each release is rebuilt from a clean checkout of its commit, beside the lock folder, with an empty build folder.

| release | commit | run | content | rebuild |
|---|---|---|---|---|
| 1.0 | cb645d7 | r15 (`runs/r15_release.rst`) | the slice at 1.0 GHz, signed off | `git checkout cb645d7 && make signoff && make handoff` |
| 1.1 | dd53dcf | r16 (`runs/r16_release_1_1.rst`) | release 1.0 with `STATUS` bits 1 and 2, as a functional ECO on release 1.0's database, signed off | `git checkout dd53dcf && make signoff && make handoff` (rebuilds release 1.0, checks its stage databases against `runs/release_1.0.sha256`, and applies the ECO) |
| 2.0 | 866e9c0 | r21 (`runs/r21_release_2_0.rst`) | release 1.1's function at 1066.7 MHz in release 1.x's slot, a new database built through the whole flow, with spare cells, signed off | `git checkout 866e9c0 && make signoff && make handoff` |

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

Figures of run r21 for release 2.0 (commit 866e9c0, `clk_core` at 937.5 ps), beside those of run r16 for release 1.1 (commit dd53dcf, 1.0 ns).

| target | limit | release 2.0 (r21) | release 1.1 (r16) |
|---|---|---|---|
| setup at SS 0.63 V 100 C with 5% OCV and 30 ps uncertainty, `func` and `shift` | WNS >= 0 | +20.8 ps (`func`, SS), +36.5 ps in `shift` | +14.1 ps |
| hold at SS and FF, 8 ps uncertainty | >= 0 | +2.4 ps (FF, both modes), +16.6 ps at TT, +29.1 ps at SS | +6.3 ps |
| placed setup WNS at SS before the clock tree, after legalization | >= +20 ps (release 2.0) | +54.6 ps | +20.7 ps (r15) |
| `clk_core` insertion delay, SS, TT, FF | <= 350 ps | 311.4, 246.5, 213.1 ps | 313.7, 248.7, 215.9 ps |
| `clk_core` skew, macro clock pins included, SS, TT, FF | <= 80 ps | 65.3, 59.2, 57.6 ps | 66.7, 57.2, 55.7 ps |
| clock slew on every tree pin | <= 60 ps at SS | 43.2 ps over 10,792 `clk_core` and 92 `clk_cfg` tree pins | 46.8 ps |
| data transition and fanout | 200 ps and 24 (SDC, release 2.0) | 0 pins over at every corner in both modes; worst data slew 184.2 ps at SS, largest fanout 24 | no limit |
| SLVT share of cells | <= 32% | 20.6% (9,821 of 47,753 cells, the 799 LVT spares apart) | 22.8% |
| static IR drop, VDD and VSS | <= 3% | 1.64% (11.5 mV), 1.60% (11.2 mV) | 1.62%, 1.39% |
| shapes on M8, M9, V7, V8 | none | none in the GDS or the LEF abstract | none |
| die | 227.72 x 153.12 um, 34,770 to 34,970 um2 | 227.718 x 153.12 um, 34,868 um2 | 227.718 x 153.12 um, 34,868 um2 |
| pins and macros at release 1.1's places | all | 354 pins and 8 macros (`make check-floorplan`) | |
| utilization | reported | 52.5% at the floorplan, 54.9% placed, 56.96% final (57.28% with the spares) | 52.2% at the floorplan |
| placed instances | about 50,000 | 48,777 placed cells (the sign-off command's count) and 8 SRAMs | 45,313 standard cells and 8 SRAMs |
| timing model against the flat database, SS, TT, FF | within 2 ps in every port group | within 1.11, 0.71, 0.55 ps in setup and hold of all five groups | within 1.13, 0.71, 0.55 ps |
| `lookups_per_cycle` | >= 0.99 | 1.0 | 1.0 |
| `random_lookups_per_cycle` | reported | 0.944 | 0.944 |
| `idle_latency_cycles` | <= 8 | 7 | 7 |
| `BIQ_DEPTH` | 28 | 28 | 28 |
| mutants | 26 of 30, 14 of 20 | 29 of 30 and 18 of 20 in `make signoff`, 30 of 30 and 18 of 20 in the release check | 30 of 30, 18 of 20 |
| coverage | 90% lines and branches | 100% and 100% | 100% and 100% |
| scan chains | every flip-flop, shift through each | 7 chains of 1,259 to 1,260 and one of 72, each shifted (`make scan-shift`) | 7 chains of 1,227 to 1,228 and one of 72 |
| spare cells | a release 1.1 change in every unit's region | 799 spares and 161 ties, all in their regions (`make check-spares`) | none |

Insertion, skew and clock slew come from `scripts/clock_report.tcl` on the final SPEF in `func` and `shift` (both give the same figures), SLVT from `scripts/check_slvt.tcl`, utilization from `scripts/check_floorplan.tcl` and `scripts/check_spares.tcl`, and the rest from the sign-off command. Paths that touch the SRAMs rest on their typical-only timing view and are estimates.

Power at the workload at 1066.7 MHz is 62.05 mW (the sign-off command's power check at TT, `func`, with the activity of the bench's sustained workload), of which 44.3 mW is the SRAMs' stated power, against 59.2 mW at 1.0 GHz in release 1.1.

## Spare cells

Release 2.0 is the base that later releases change by metal-only ECOs. Every unit's region holds a change group that repeats release 1.1's change cell for cell (2 `SDFHx1` and 42 gates of its AND, OR, AO, OA, NAND, AOI and inverter types, with 11 `TIELOx1`), and further groups of 13 general cells (`SDFHx1`, `INVx1`, `NAND2x1`, `NOR2x1`, `OR2x2`, `AND2x2`, `AO22x1`, `AOI22x1`, `OA21x2`, `OAI22x1`, `XOR2x1`, `BUFx2`) follow the units' cell counts. Every spare is LVT, inputs are tied low, outputs are open, and the spare gates and ties are `dont_touch`. The spares are named `spare_<unit>_<index>` and counted apart in every figure of the project's scripts. `doc/spec.rst` (Spare cells) derives them.

| unit | spares | ties | area (um2) |
|---|---|---|---|
| `u_bank0` | 161 | 29 | 20.86 |
| `u_bank1` | 174 | 31 | 22.53 |
| `u_biq` | 109 | 21 | 14.22 |
| `u_conflict` | 83 | 17 | 10.89 |
| `u_ingress` | 70 | 15 | 9.23 |
| `u_egress` | 57 | 13 | 7.57 |
| `u_regs` | 57 | 13 | 7.57 |
| `u_cfg_port` | 44 | 11 | 5.90 |
| `u_reset_sync` | 44 | 11 | 5.90 |
| total | 799 | 161 | 104.7 (0.31% of the core) |

`make check-spares` found every spare in its unit's region on r21's final database, every input tied, every output open and at most 16 loads on a tie, and `make test-check-spares` shows it failing on damaged spares and on a larger rule. The spares are green with black outlines in the picture above.

## Hand-off

`make handoff` builds `build/handoff/` from the final database of the build: the GDS, the LEF abstract (outline, 354 signal pins as placed, VDD and VSS on their 36 M7 straps each, obstructions on M1 to M7), the Liberty models of `func` at SS, TT and FF (a late and an early library at each corner, each corner written in a session of its own by `scripts/timing_model.tcl`), the netlist, the SPEF, the SDC of `func` and `shift`, the platform set-up script and a manifest with the release (`RELEASE`, 2.0 by default), the commit and the SHA-256 of every file. It checks the abstract against the database (`scripts/check_abstract.tcl`) and the models of SS, TT and FF against the flat timing of every port group (`scripts/check_model.tcl`), and `make test-check-abstract` and `make test-check-model` show each check failing on a bad input. The delivered sets are those of the releases, built in a checkout of their commits. `doc/integration.rst` holds the notes for chip integration of release 2.0, with release 1.1's figures beside them where they differ.

## Status

Closed:

- Release 2.0 is signed off at 1066.7 MHz (run r21, commit 866e9c0): SIGNOFF PASS for `sf_slice_8533` with every project check passing, the hand-off set with both of its checks passing, and the release check passing. Every target of release 1.x holds at 937.5 ps, with setup at +20.8 ps and hold at +2.4 ps. `signoff/pending` is empty.
- The placed WNS before the tree is +54.6 ps at SS on the legalized placement, against the goal of +20 ps. The nine RTL changes for timing are each recorded with the report that called for them (`doc/spec.rst`, Timing), checked by the lockstep test and reviewed (`doc/design_review.rst`). The queue's cycle budget holds, and the workload keeps one lookup per cycle.
- The die is the slot's 227.718 x 153.12 um with every pin and macro at release 1.1's place, held by `make check-floorplan` and the sign-off goals on die width and height.
- Spare cells stand in every unit's region, each with at least one change of release 1.1's size, and `make check-spares` passes on the final database.
- The SDC limits every transition to 200 ps and every fanout to 24, and the sign-off command's sdc and electrical checks hold the SDC and the layout to them.
- The clock trunk is routed alone before the signal nets.
- The routing ECO completes in one session. The cause of release 1.x's DRT-1231 stops is found and worked around in the flow (below).
- The review of release 2.0's plan (D1 to D5) has its rows, with the test or run that answers each, in `doc/design_review.rst`.
- A clone of 1e5f7e6 without the lock folder passed `.ci/run` with an empty HOME (12 passed, 0 failed) in 19.5 minutes on an otherwise idle machine: the bench with coverage, mutants and faults at 0.9375 ns, the checks' failure cases, the flow through placement, `signoff run --early`, the floorplan check, scan shift and the spare check on the placed database.

Open:

- The testbench is locked for release 2.0, so three of its known weaknesses stay. The bench takes the same edge of a clear and a counted error from its `ECC_COUNT` sweep, so a copy in which both the `ECC_COUNT` and the `STATUS` clears win is not caught (T4 in `doc/design_review.rst`). No run writes `ERR_INJECT` at the edge of the write-back that applies the previous injection (T5), or clears `BIQ_LEVEL` and `ACK_DROPPED` at the edge of their events (T6).
- The cause of release 1.x's DRT-1231 stops lies in OpenROAD's detailed router, which takes a pin into a worker by its existing wire but looks for the pin's access point only inside that worker (`doc/spec.rst`, Routing ECO and DRT-1231). The ECO works around it by routing such nets again (9 of the 27 nets that r21's ECO routed again), and keeps its restart in a new session for any other case. The router itself is not changed.
- The trunk is routed alone before the signal nets, but the second session's detailed router still moved 8.5 um of its 1,006 um near the pins of 7 of its 26 nets (r21).
- Hold has little margin. The ECO's own extraction read +3.0 ps, the floor at which it repairs, and the sign-off command read +2.4 ps at FF. Setup repair at global route reached its 35 ps margin, but the hold buffers that followed, one of them on the `prb_rx_valid` input, left +5.0 ps (r21).
- The mutants check of r21 caught 29 of 30 mutants. The survivor holds `arrival_ordered` at 1 (`u_ingress.arrival_reject` stuck at 0 in `~arrival_reject`, `rtl/sf_ingress.sv` line 115), so that the conflict tracker orders a rejected request behind older requests to its set. No run of the bench measures how long a rejected request waits behind a busy set. The testbench is locked for release 2.0, so the better test is not added. In CI and in the release check the command set that mutant aside by rule, drew another and caught 30 of 30. The control mutants that survive are those of release 1.x (`prb_rx_valid` stuck at 1 in the receiver's gate enable, and a capture gate's enable stuck at 1).
- The drc check judges the command's sample of windows, and paths through the SRAMs rest on their typical-only views, as the command's report notes.
- Releases 1.0 and 1.1 were last rebuilt whole from their commits in r16. On the machine that built release 2.0, a clean checkout of cb645d7 was built through the clock tree (`make cts`), and each of its six stage databases up to there has the SHA-256 that `runs/release_1.0.sha256` gives for r15. Routing, the ECOs and release 1.1 were not rebuilt again.
- The procedure that compares the trunk's wires shape by shape (`wire_shapes`) is written twice, in `scripts/route.tcl` and `scripts/eco.tcl`. It was not moved to a shared file, because that would change the scripts of the released build.
- CI's 19.5 minutes leave little room under its aim of 20. With `make bench` at 6 jobs, as in 866e9c0, it took 21.6 minutes on an idle machine and 22.8 minutes beside r21, and 1e5f7e6 raised the bench to 12 jobs.

`runs/signoff.csv` holds r21's figures for `sf_slice_8533` beside r16's for `sf_slice`, and commits after 866e9c0 change the documents, the records and the job count of `make bench` (1e5f7e6), which `make signoff` does not use.

RTL of release 2.0: the main line's RTL at commit 866e9c0, release 1.1's function with the nine changes for timing. Outline of release 1.x and 2.0: die 227.72 x 153.12 um and core 223.40 x 148.80 um, `BIQ_DEPTH` 28.

## Use

The project needs the installed tools: `signoff` (the sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module in `$PYTHON_EXE`, and the ASAP7 platform of ORFS. The sign-off command's faults check needs `patch`. `make model` also needs Rumur (Debian package `rumur`).

| command | what it does |
|---|---|
| `make ci` | the test command: bench with coverage, mutants and faults, the checks' failure cases, the flow through placement, `signoff run --early`, the floorplan check, scan shift and the spare check on the placed database |
| `make bench` | `signoff run signoff/sf_slice_8533.toml --only lock,design,bench,coverage,mutants,faults` |
| `make place` | platform, synthesis, floorplan, power grid, scan swap, global placement, spare cells, placement and stitching (`CORE_PERIOD_PS=1000` builds at release 1.x's period for a study) |
| `make endpoint-classes` | the 20 worst setup endpoints of the placed database by class and unit (`ENDPOINT_DATABASE` and `ENDPOINTS` choose another database and count) |
| `make model` | the two Murphi models, eleven cases, outside CI |
| `make lockstep` | the RTL beside that of 7350c4e, before the changes for timing, on the same inputs for 2,400,000 cycles (`make test-lockstep` runs two faulty copies) |
| `make cts route eco finish views` | clock tree, routing (the trunk first), routing ECO, GDS and hand-off views |
| `make clock-report` | insertion, skew and clock slew of the final database at SS, TT and FF in both modes |
| `make check-spares` | the spare cells of every unit against release 1.1's change, their ties and open outputs |
| `make hold-classes` | hold buffers of the final database by path class |
| `make handoff` | the hand-off set in `build/handoff` with its manifest, and the checks of the abstract and the timing model |
| `make signoff` | every stage from the committed files, the project's own checks on the final database (clock report, scan shift, four-state reset check, SLVT share, floorplan and utilization, no M8/M9 shapes, spare cells) and the whole `signoff run` into `build/signoff` |
| `make picture-placed` | the layout picture of the placed database (`picture-final` for the final one) |

Build results go to `build/`. A stage is redone when the content of its inputs changes.
