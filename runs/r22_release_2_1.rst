r22: release 2.1
================

Release 2.1 is release 2.0 with three interface faults mended in ``sf_biq`` and ``sf_regs`` (an acknowledgment sampled at or before its probe's launch edge was taken, a write of ``ERR_INJECT`` at the edge of the previous setting's write-back was disarmed, and a ``BIQ_LEVEL`` read could show the mark below the occupancy). The layout is a new run through the whole flow at release 2.0's limits, at ``FLOW_THREADS`` 8 with an empty build folder and an empty HOME.

The stages were built in a clone of commit 111ca34 (the RTL mends and two corrected script comments) with ``make views``. The clone then moved to d3965ab, which adds the bench phases, fault entries and documents and changes no input of any stage, and ``make signoff`` rebuilt nothing and ran every check. It ended in SIGNOFF FAIL on one drc marker (below). The clone then moved to e52af55, which adds the V1 corner spacing step after the routing ECO, and ``make signoff SIGNOFF_FLAGS=--record`` ran that step, the finishing and view stages and every check, followed by ``make handoff`` and ``signoff run signoff/sf_slice_8533.toml --release``.

A second clone, of 883bb37 with an empty build folder, was started as the release build from scratch. Its placed and tree databases have the same SHA-256 as those of the first clone, and its detailed route ended with the same figures (0 violations, 23 trunk nets unchanged, 1,049.2 of 1,052.8 um on the same tracks). The kernel's out-of-memory killer then stopped its routing session while it wrote the database, when the first clone's sign-off run and a trial of the V1 step on a copy of its database shared the machine, and it was not started again. The first ``make signoff`` at e52af55 lost its V1 step to the same killer, when a CI run was started beside it, and was started again with nothing beside it until its sign-off command had begun. A clean clone of 866e9c0 built through the tree stage gave r21's figures (40,956 cells, 799 spares, -49.31 ps before the tree's repair and 897 hold buffers).

Placement
---------

.. code-block:: text

   synth: 42063 cells, chip area 17221.99 um2 (with the eight SRAMs)
   spare_cells: 812 spares and 163 ties beside 41801 cells of the units
   place: before repair                     worst slack max -94.12   tns max -2896.25
   place: legalized, before timing repair   worst slack max 48.90    tns max 0.00
   Design area 18482 um^2 56% utilization.

Synthesis gave 1,107 cells more than r21 for the 35 flip-flops and the mask of the acknowledgment match, because ABC maps the whole design again. The placed WNS is +48.9 ps at SS against the goal of +20 ps, and repair found nothing to do on the legalized placement.

Through the stages
------------------

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at SS, r22
     - hold, r22
     - setup WNS at SS, r21
   * - placement, legalized
     - +48.9 ps
     -
     - +54.6 ps
   * - tree, before its repair
     - -103.8 ps
     - -35.1 ps
     - -49.3 ps
   * - tree, after its repair (margin 20 ps)
     - +7.6 ps
     - +0.6 ps, 2,883 hold buffers
     - +16.1 ps, 897 hold buffers
   * - global route, before its repair
     - +1.3 ps
     - +4.1 ps
     - -2.6 ps
   * - global route, after its repair (margin 35 ps)
     - +23.2 ps
     - +10.0 ps, 112 hold buffers
     - +5.0 ps, 357 hold buffers
   * - routed and extracted, before the ECO
     - +12.9 ps
     - +0.4 ps
     - +7.5 ps
   * - after the ECO, on its own extraction
     - +12.9 ps
     - +5.1 ps, 4 hold buffers
     - +7.5 ps
   * - sign-off
     - +28.5 ps
     - +3.8 ps
     - +20.8 ps, +2.4 ps

Before the tree's repair the worst setup endpoint was ``u_biq.used[3]`` (-137.4 ps in the repair's own table), the acknowledgment's way through the match and retirement into the queue's count, and the worst hold endpoints were the SRAMs' write data pins. The tree's hold repair took 2,883 buffers for 1,295 endpoints at the same added area as r21's 897 (+1.1%), and left +7.6 ps of setup. Global route then started with positive slack and its repair reached +38.9 ps before hold, which left more margin than in r21 at every later step.

Routing and ECO
---------------

.. code-block:: text

   route_trunk: done in 552 s
   trunk: 26 nets routed alone, 0 violations
   route: done in 3537 s
   detailed route: 0 violations
   trunk: 26 nets, 23 with the trunk pass's wires unchanged, 1049.2 of its 1052.8 um on the same tracks
   routed: worst setup slack 12.9 ps, worst hold slack 0.4 ps, 0 slew and 0 capacitance violations
   eco: round 1, 16 nets routed again
   eco detailed route: round 1, 0 violations
   eco: extracted after round 1: worst setup slack 12.9 ps, worst hold slack 5.1 ps, 0 slew and 0 capacitance violations
   eco: done in 1905 s

The ECO ran in one session. It routed again 8 nets whose wire met a pin only beyond an edge of the router's workers, with the nets of its 4 hold buffers, and no DRT-1231 stop occurred.

V1 corner spacing
-----------------

The first sign-off run of this build (at d3965ab) failed its drc check on one marker in the sampled windows:

.. code-block:: text

   FAIL  drc          3 of 4 items passed
           fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm
                M2 end-cap : 23nm' at (137.54, 20.89) in sf_slice; stock blocks have none
           note: the deck ran on 74 of the die's 368 windows; --seed draws others

The GDS there holds the router's VIA12 of ``clock_local_net2057`` at (137.520, 20.862) to (137.538, 20.880), dropped onto the M1 of the ``CLK`` pin of ``u_biq.g_entry[0].u_data_gate.u_icg`` (``ICGx6p67DC_ASAP7_75t_SL``), and a V1 cut of that pin at (137.548, 20.898) to (137.566, 20.916), 10 nm and 18 nm apart, 20.6 nm corner to corner. The router's technology LEF holds no such rule. Every other check passed on that database, with setup +28.6 ps and hold +3.8 ps.

``scripts/eco_vias.tcl`` (e52af55) now runs after the routing ECO. It measures every router VIA12 against the V1 cuts of the pins around it, routes again each net that comes within 23 nm corner to corner with a V1 obstruction around the pin's cut, removes the obstructions and fails if a net is still too close:

.. code-block:: text

   eco_vias: 37111 pin cuts on V1
   eco_vias: clock_local_net2057 VIA12 at (137.529, 20.871) 20.6 nm from the V1 of u_biq.g_entry\[0\].u_data_gate.u_icg/CLK
   eco_vias: 1 nets with a VIA12 within 23 nm of a pin cut, corner to corner
   eco_vias: detailed route, 0 violations
   eco_vias: 1 nets routed again, none left within the spacing
   eco_vias: done in 1107 s

Sign-off
--------

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record (e52af55)
     eco_vias: done in 1107 s, finish: done in 95 s, views: done in 35 s
     clock_report: pass func SS, TT, FF; pass shift SS, TT, FF
     SCAN SHIFT PASS, RESET XCHECK PASS (RTL and final netlist), pass slvt, check_floorplan: all passed
     pass build/views/sf_slice.gds: no shape on M8, M9, V7, V8
     pass spares
     PASS  drc          3 of 3 items passed
     SIGNOFF PASS sf_slice_8533: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   make signoff took 62 minutes, make handoff 2 minutes

Worst slack of each mode and corner from the sign-off command's slack check (ps):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``func``
     - +28.5
     - +121.1
     - +173.8
     - +21.7
     - +11.6
     - +3.8
   * - ``shift``
     - +70.6
     - +289.5
     - +405.7
     - +21.7
     - +11.6
     - +3.8

The worst setup path at SS runs from ``prb_rx_data[53]`` into ``u_egress.ack_entry_select[4]``, the input's budget into the decoded acknowledgment register, and the worst hold path at FF from ``u_bank1.e6_tag_lo[118]`` into its SRAM's ``wd_in[118]``. The V1 step cost 0.1 ps of setup (+28.6 to +28.5 ps) and left hold as it was. The drc check ran on 74 of 368 windows with no marker outside the 16 rules that stock blocks break too. The electrical check found no pin over 200 ps or 24 loads (worst data slew 186.2 ps at SS), and the static IR drop is 1.63% (11.4 mV) on VDD and 1.45% (10.1 mV) on VSS. Power at the workload is 62.24 mW at TT, 44.3 mW of it the SRAMs' stated power.

The project's own checks on the final database:

- clock report, both modes: insertion 300.3, 236.3 and 203.1 ps and skew 46.7, 41.6 and 40.1 ps at SS, TT and FF, clock slew at most 43.5 ps over 10,880 ``clk_core`` and 92 ``clk_cfg`` tree pins;
- scan shift through chains of 1,265, 1,264, 1,264, 1,265, 1,264, 1,264, 1,264 and 72 flip-flops;
- SLVT 20.0% (9,736 of 48,686 cells, the 812 spares apart);
- utilization 52.8% at the floorplan, 55.3% placed, 57.27% final and 57.59% with the spares, with the die, pins and macros at the slot's places;
- 812 spares and 163 ties, all in their units' regions.

The mutants check caught 29 of 30 mutants and 18 of 20 in control logic. The survivor is mutant 14 (``u_ingress.arrival_reject`` stuck at 0 where it feeds ``arrival_ordered``), which passed every run, the new ``same_set`` phase included. ``make bench`` on the same sources set it aside by rule and drew another (30 of 30). ``make handoff`` passed both checks, with the models within 1.13, 0.88 and 0.55 ps of the flat timing at SS, TT and FF, and the manifest names release 2.1 and e52af55 with only ``runs/signoff.csv`` changed.

.. code-block:: text

   signoff run signoff/sf_slice_8533.toml --release --out build/signoff-release -j 6
     PASS  drc          3 of 3 items passed
     PASS  faults       11 of 11 items passed
     PASS  record       18 of 18 items passed
     SIGNOFF PASS sf_slice_8533: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release check ran on the same build after ``make handoff``, in 39 minutes, and caught 29 of 30 mutants and 18 of 20 in control logic, with the same survivors. ``runs/signoff.csv`` is committed from ``make signoff``'s record, which the release check compared figure by figure.

Eleven CI steps (all but the bench) passed in a clone of e52af55 without the lock folder and with an empty HOME, 560 s beside the release check. A whole ``.ci/run`` started earlier beside the V1 step lost its bench compiles to the out-of-memory killer and was not repeated.

Not checked
-----------

- The drc check judged 74 of the die's 368 windows. The V1 step measured every router VIA12 against pin cuts on the whole die, but not against other router vias or cell obstructions.
- The clean build of 883bb37 was stopped in its routing stage, so the release rests on the first clone, whose stages ran at 111ca34 and whose checks ran at d3965ab and e52af55.
- Releases 1.0, 1.1 and 2.0 were not rebuilt beyond release 2.0's tree stage.
