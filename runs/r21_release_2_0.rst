r21: release 2.0
================

``make signoff SIGNOFF_FLAGS=--record``, then ``make handoff``, then ``signoff run signoff/sf_slice_8533.toml --release --out build/signoff-release -j 6``, from a clean checkout of commit 866e9c0 beside the lock folder, with an empty build folder and an empty HOME, at ``FLOW_THREADS`` 8. Nothing else that needed much memory ran on the machine beside it. CI ran beside its first 23 minutes (`Checks and tests`_).

Two earlier attempts at the release did not finish. The first, at 90a8ba9, was stopped by the kernel's out-of-memory killer in its detailed route while a development build shared the machine. The second, at ecc3f01, reached the final database and was cut off while the sign-off command ran, when the machine was replaced. Its final database made ``make check-spares`` fail on ``u_egress``, because the hold buffers of the probe inputs (162 ``BUFx2`` in one bin at the east edge) made that bin the unit's densest, and the check's region lost the bins of the unit's own logic where its change group stood. The check now finds a unit's regions from its logic cells without buffers (8087b7e), and passed on that database with all 799 spares in their regions. The same commit's ``make test-check-spares`` still fails on its damaged spares and larger rule. Commit 866e9c0 adds the trunk pass of the routing stage. The second attempt and r21 gave the same figures up to the tree.

Placement
---------

.. code-block:: text

   synth: 40956 cells, chip area 17122.38 um2 (with the eight SRAMs)
   spare_cells: 799 spares and 161 ties beside 40693 cells of the units
   place: before repair            worst slack max -58.33   tns max -707.57
   place: legalized, before timing repair   worst slack max 54.56   tns max 0.00
   place: after repair             worst slack max 54.56    tns max 0.00
   Design area 18369 um^2 55% utilization.

The placed WNS at SS, after legalization, with scan flip-flops, clock gates, OCV and uncertainty in, is +54.6 ps, against the target of +20 ps. Timing repair found nothing to do on the legalized placement. Before repair, the worst endpoints are the fan-out of one register, ``u_bank1.e4_request[54]``, which ``repair_design`` buffers, and the unbuffered synchronized reset into bank 1's clock gates (``make endpoint-classes ENDPOINTS=40`` on ``spares.odb`` and on ``placed.odb``):

.. list-table::
   :header-rows: 1

   * - from, to
     - before repair
     - after repair
   * - ``u_bank1``, ``u_ingress``
     - -58.3 ps (29 endpoints)
     - +106.0 ps
   * - ``u_bank1``, ``u_biq``
     - -46.0 ps (6)
     -
   * - ``u_egress``, ``prb_*`` outputs
     - -32.4 ps
     -
   * - ``u_reset_sync``, ``u_bank1`` clock gates
     - -32.3 ps (4)
     -
   * - ``u_egress``, ``u_biq``
     -
     - +54.6 ps (8)
   * - ``prb_*`` inputs, ``u_egress``
     -
     - +66.0 ps (2)
   * - ``u_bank1``, ``u_bank1``
     -
     - +82.9 ps (7)
   * - ``u_ingress``, ``u_biq``
     -
     - +91.1 ps (2)
   * - ``u_ingress``, ``u_conflict``
     -
     - +99.6 ps (20)

Through the stages
------------------

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at SS, r21
     - r20, 937.5 ps
     - r15, 1.0 ns
   * - placement, after repair
     - +54.6 ps
     - +29.3 ps
     - +20.7 ps
   * - tree, before its repair
     - -49.3 ps
     - -104.5 ps
     - -92.0 ps
   * - tree, after its repair (margin 20 ps)
     - +16.1 ps
     - +23.0 ps
     - +10.3 ps
   * - global route, before its repair
     - -2.6 ps
     - -15.1 ps
     - -8.2 ps
   * - global route, after its repair (margin 35 ps)
     - +5.0 ps
     - +35.2 ps
     - +20.7 ps
   * - routed and extracted, before the ECO
     - +7.5 ps
     - +17.5 ps
     - -13.3 ps
   * - after the ECO, on its own extraction
     - +7.5 ps
     - not reached
     - +6.1 ps

The tree's repair inserted 897 hold buffers and stopped at +16.1 ps, short of its 20 ps margin. At global route the setup repair reached +35.6 ps on its own estimate, and hold repair then put 357 buffers on 339 endpoints (-13.2 ps before it), one of them on the ``prb_rx_valid`` input. After the incremental global route the worst path was that input into ``u_egress.prb_rx_credit`` through the new ``BUFx2`` (49.4 ps of its delay), at +5.0 ps. Detailed routing and extraction then gained 2.5 ps, so the routed database met setup before the ECO (+7.5 ps) and missed hold by 1.8 ps.

Routing and ECO
---------------

.. code-block:: text

   route_trunk: done in 757 s
   trunk: 26 nets routed alone, 0 violations
   route: done in 4584 s
   detailed route: 0 violations
   trunk: 26 nets, 19 with the trunk pass's wires unchanged, 997.5 of its 1006.0 um on the same tracks
   trunk: wire by layer (um) M2 2.1, M3 8.8, M4 36.2, M5 364.4, M6 595.9, M7 0.2
   routed: worst setup slack 7.5 ps, worst hold slack -1.8 ps, 0 slew and 0 capacitance violations
   routed: clock_leaf1520 (BUFx24_ASAP7_75t_SL) 58.4 ps
   eco: clock_leaf1520 split, 19 loads in 3 groups, 9 kept
   eco: repaired in round 1: worst setup slack 7.5 ps, worst hold slack 6.0 ps, 0 slew and 0 capacitance violations
   eco: round 1, 27 nets routed again
   eco detailed route: round 1, 0 violations
   eco: extracted after round 1: worst setup slack 7.5 ps, worst hold slack 3.0 ps, 0 slew and 0 capacitance violations
   eco: done in 1531 s

The trunk's 26 nets took 757 s alone. The second session routed every other net with 0 violations, and its detailed router moved 8.5 um of the trunk near the pins of 7 nets (``clk_core_trunk_2``, 6, 9, 14, 18, 19 and 23). The ECO ran in one session. Before its detailed route it routed again 9 nets whose wire met a pin only beyond an edge of the router's workers, and no DRT-1231 stop occurred. Its extraction read +3.0 ps of hold, the floor under which it repairs again, so it ended after one round.

Sign-off
--------

.. code-block:: text

   make signoff
     clock_report: pass func SS, TT, FF; pass shift SS, TT, FF
     SCAN SHIFT PASS, RESET XCHECK PASS (RTL and final netlist), pass slvt, check_floorplan: all passed
     pass build/views/sf_slice.gds: no shape on M8, M9, V7, V8
     pass spares
     SIGNOFF PASS sf_slice_8533: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   make signoff took 170 minutes

Worst slack of each mode and corner from the sign-off command's slack check (ps):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - worst setup path
   * - ``func``, SS
     - +20.8
     - +29.1
     - ``u_bank0.e4_hit[0]`` to the enable of ``u_bank0.u_e5_row_gate``
   * - ``func``, TT
     - +134.5
     - +16.6
     - ``prb_rx_valid`` to ``u_egress.prb_rx_credit``
   * - ``func``, FF
     - +191.9
     - +2.4
     - ``prb_rx_valid`` to ``u_egress.prb_rx_credit``
   * - ``shift``, SS
     - +36.5
     - +29.1
     - ``slice_id[0]`` to ``u_biq.used[4]`` (the 937.5 ps bound)
   * - ``shift``, FF
     - +397.0
     - +2.4
     - ``slice_id[0]`` to ``u_biq.used[4]``

Setup gained 13.3 ps from the ECO's extraction to the sign-off command's (+7.5 to +20.8 ps), and hold lost 0.6 ps (+3.0 to +2.4 ps, on a scan path from ``u_bank1.victim_line[18]`` into ``u_biq``). The electrical check found no pin over the SDC's 200 ps and 24 loads at any corner. The worst data slew is 184.2 ps at SS, on the ``SE`` pin of a bank register, and the largest fanout is 24, on a clock leaf. The clocks check put every port register within 20.4 ps of the mean ``clk_core`` arrival at SS (250.7 ps), against the limit of 46.9 ps. The static IR drop is 1.64% (11.5 mV) on VDD and 1.60% (11.2 mV) on VSS. Power at the workload is 62.05 mW at TT with ``clk_core`` at 937.5 ps, 44.3 mW of it the SRAMs' stated power. The drc check ran on 74 of 368 windows, with 0 violations outside the 16 rules that stock blocks also break.

The mutants check caught 29 of 30 mutants and 18 of 20 control mutants. The new survivor holds ``arrival_ordered`` at 1 (``rtl/sf_ingress.sv`` line 115), so that the conflict tracker orders a rejected request behind older requests to its set. No run measures how long a rejected request waits, and the locked testbench cannot take a new test in this release. CI's run of the same commit set that mutant aside by rule and caught 30 of 30.

Hand-off
--------

.. code-block:: text

   release 2.0
   commit 866e9c02d91f8532435faceb6375ba93f9653827
   tree dirty:
        M runs/signoff.csv
   check_abstract: pass 354 signal pins as placed, 105 on the south M5, 117 on the west M4, 132 on the east M4
   check_abstract: build/handoff/sf_slice.lef agrees with the database
   check_model: SS: every group within 2.0 ps of the flat timing
   check_model: TT: every group within 2.0 ps of the flat timing
   check_model: FF: every group within 2.0 ps of the flat timing

``make handoff`` took 3 minutes. The tree was dirty only by the rows that ``--record`` had just written to ``runs/signoff.csv``. The model check's largest differences are 1.11 ps at SS, 0.71 ps at TT and 0.55 ps at FF, over setup and hold of the five port groups.

Release check
-------------

.. code-block:: text

   signoff run signoff/sf_slice_8533.toml --release --out build/signoff-release -j 6
     PASS  record       18 of 18 items passed, 0 s
     SIGNOFF PASS sf_slice_8533: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   release: make signoff 170 min, make handoff 3 min, signoff run --release 38 min, 211 min in all

The release check ran every check again on the same build and compared the 18 recorded figures with the rows that ``--record`` had written, and no check was open. ``runs/signoff.csv`` is committed from this run, with the ``sf_slice`` rows of r16 unchanged beside the new ``sf_slice_8533`` rows. In the release check the mutants check set the survivor of the first run aside by its rule (a mutant that changes only a RAM's idle pins, unused reads, the order of words or scan mode), drew another, and caught 30 of 30.

Checks and tests
----------------

A clone of 866e9c0 without the lock folder beside it passed ``.ci/run`` with an empty HOME, 12 passed and 0 failed, in 22.8 minutes while r21's placement, tree and routing shared the machine. A clone of afc1fba, which differs from 866e9c0 in the documents and records alone, passed it in 21.6 minutes on an otherwise idle machine, 10.8 minutes of it in ``make bench`` at 6 jobs. Commit 1e5f7e6 runs the bench at 12 jobs, and a clone of it passed in 19.5 minutes on the idle machine, 7.9 minutes of it in the bench. In each run the bench passed 16 of 16 at 0.9375 ns, with coverage 100% of lines and branches, mutants 30 of 30 and 18 of 20 and faults 6 of 6, and ``test-platform``, ``test-check-spares``, ``test-check-floorplan``, ``test-upper-metal``, ``test-flow-checks``, ``test-reset-xcheck`` and ``test-scan-shift-placed`` each failed on their bad input as expected.

A clean checkout of release 1.0's commit cb645d7 was built on the same machine through the clock tree (``make cts``), and its floorplan, power grid, scan swap, global placement, placement and tree databases have the SHA-256 that ``runs/release_1.0.sha256`` gives for r15.

Not checked
-----------

The sign-off command's notes name what its checks left out, and each stands as written:

- The rtl check compared the final netlist with the RTL, and 35 of its 28,008 compare points (``u_bank1.e4_tag_double[3]``, ``u_bank1.e4_tag_double_any``, ``u_bank1.e4_tag_single_any`` and 32 more) rest on 20,000 random cycles rather than a proof. The equiv check proved every output, register and macro input of the final netlist against the synthesized one, with ``scan_en`` at 0 and the scan outputs left out.
- The drc check ran the deck on 74 of the die's 368 windows. Elsewhere the layout rests on the router's own check, 0 violations after the ECO's detailed route.
- ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the cells' pins, and no device was extracted.
- Paths through the SRAMs rest on their typical-only timing view, and their power is the stated 2.5 mW each, so the timing of those paths, the power and the IR drop are estimates. The activity for power comes from a run without cell delays, so glitch power is left out.
- The static ``slice_id`` is listed as static with a reason in the crossings check, and not verified.
