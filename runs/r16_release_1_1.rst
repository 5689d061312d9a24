r16: release 1.1
================

``make signoff SIGNOFF_FLAGS=--record``, then ``make handoff``, then ``signoff run signoff/sf_slice_eco1.toml --release --out build/signoff-release`` from a clean checkout of commit dd53dcf, with an empty build folder and an empty HOME, at FLOW_THREADS 8 and BACKEND_THREADS 4. The checkout stood beside the lock folder, so ``lock`` was judged. ``make signoff`` rebuilt release 1.0 from the committed files, applied the functional ECO of release 1.1 to its final database, and ran the project's own checks and the sign-off command on both.

Release 1.0 rebuilt
-------------------

Every stage database of release 1.0 has the SHA-256 of r15's (``make rebuilt-1.0`` against ``runs/release_1.0.sha256``, which holds r15's sums). The stages took about as long as in r15, and release 1.0's routing ECO stopped twice with DRT-1231 on the same two pins as in r14 and r15 before its third session routed with 0 violations.

.. code-block:: text

   synth 109 s, floorplan 8 s, power_grid 40 s, scan_swap 2 s, global_place 44 s, place 75 s, cts 409 s,
   route 2,842 s, eco 2,612 s (three sessions), finish 86 s, views 35 s
   eco: round 1, no access point on u_biq.g_entry\[9\].stored_line\[30\]$_DFF_P_/SE, scan_en_leaf_net1231 rerouted in attempt 2
   eco: round 1, no access point on u_biq.g_entry\[3\].stored_line\[31\]$_DFF_P_/SE, scan_en_leaf_net1126 rerouted in attempt 3
   rebuilt-1.0: every stage database equals release 1.0's

The change
----------

``STATUS`` bits 1 and 2 (``eco/status_errors.patch``). The patched RTL synthesizes to 40,697 cells against release 1.0's 40,379. ABC maps the whole design afresh, so the two netlists share few gates, and ``scripts/eco_patch.py`` matched them by function on 32,768 simulated patterns.

.. code-block:: text

   eco_patch: 2 changed sinks, 2 new registers, 42 gates
   eco_patch: changed u_regs.core_rdata[1]$_SDFF_PN0_/D
   eco_patch: changed u_regs.core_rdata[2]$_SDFF_PN0_/D
   eco_patch: new register u_regs.status_corrected$_SDFFE_PN0P_ (DFFHQNx1_ASAP7_75t_L)
   eco_patch: new register u_regs.status_uncorrectable$_SDFFE_PN0P_ (DFFHQNx1_ASAP7_75t_L)

A first version of the patterns gave each leaf uniform or skewed bits only. It matched the read data of ``core_rdata[1]`` to release 1.0's, because no pattern decoded a register address, and took nets that are 1 only at some address for constants. In the patterns now, each bus also carries numbers below 256, which found the two changed inputs.

``scripts/eco_prove.py`` (commit 1e5d74a, after dd53dcf) was run by hand on r16's build. It applies the patch to release 1.0's netlist and proves with Yosys SAT, registers and macro outputs as cut points, that the touched pins equal the patched netlist's and that no other sequential input changed its driver. The patched synthesized netlist of r16 equals that of the development build but for the build folder's path in its ``src`` attributes, and its patch is byte for byte the same.

.. code-block:: text

   eco_prove: 6 pins proved equal
   eco_prove: 18851 other sequential pins keep their release driver
   eco_prove: 5912 pins proved equal                                     (--all)
   eco_prove: 13102 other pins have the same cells as the new netlist    (--all)

With ``--all`` every register input and output port of the patched release netlist is proved against the patched netlist, so a change that the simulation missed would fail there. On the development build a first ``--all`` run under load stopped at the SAT limit of 600 s with every point undecided and failed. The limit is now 3,600 s, and on r16's build the proof ended within it.

The ECO
-------

``scripts/functional_eco.tcl`` ran in one session of 953 s, most of it the detailed route, and its database has the SHA-256 of the development build's from the same commit.

.. code-block:: text

   eco: u_regs.core_rdata\[1\]$_SDFF_PN0_ D now on eco1_10_y
   eco: u_regs.core_rdata\[2\]$_SDFF_PN0_ D now on eco1_20_y
   eco: u_regs.status_corrected$_SDFFE_PN0P_ clocked from clock_leaf_net955, the leaf of u_regs.inject_armed_bit$_SDFFE_PN0P_ 5.4 um away
   eco: u_regs.status_corrected$_SDFFE_PN0P_ stitched into chain 4 ahead of u_regs.inject_armed_bit$_SDFFE_PN0P_ (same leaf, 5.4 um), chain length now 1228
   eco: u_regs.status_uncorrectable$_SDFFE_PN0P_ stitched into chain 3 ahead of u_biq.used\[0\]$_SDFF_PN0_ (same leaf, 7.9 um), chain length now 1228
   eco: 145 nets routed again
   eco detailed route: 0 violations
   eco: 44 cells added (5.42 um2), 19 removed, 145 nets routed again, no start cell moved

.. list-table::
   :header-rows: 1

   * - size
     - figure
   * - cells added
     - 44, 5.42 um2: 2 ``SDFHx1``, 10 ``OA22x2``, 4 ``OA222x2``, 4 ``OA211x2``, 8 ``AND4x1``, 2 ``AND5x1``, 1 ``AND3x1``, 2 ``AO21x1``, 2 ``AOI21x1``, 6 ``INVx1``, 1 ``NAND2x1``, 2 ``OR2x2``
   * - cells removed
     - 19: 6 ``OA22x2``, 4 ``OA222x2``, 2 ``OA211x2``, 2 ``AND5x1``, 2 ``INVx1``, 2 ``NAND2x1``, 1 ``AND2x2``
   * - cells moved or resized
     - 0
   * - nets routed again
     - 145 by the ECO, 210 by the sign-off command's count, which includes neighbours that the detailed router moved
   * - standard cell area
     - 7,232.0 um2 against 7,228.9 um2

The new cells stand within 1.1 um of their estimated positions. The two inverters of ``slice_id[1]`` and ``slice_id[2]`` read the port buffers' outputs. The new registers share ``clock_leaf_net955`` with ``status_refused``, which now drives 25 sinks, and each stands ahead of a register of that leaf in its chain, so the hops into and out of them are within one leaf. No DRT-1231 stop occurred in the functional ECO.

Sign-off
--------

.. code-block:: text

   make signoff
     rebuilt-1.0: every stage database equals release 1.0's
     SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     clock_report: pass func SS, TT, FF; pass shift SS, TT, FF (release 1.0 and release 1.1)
     scan_shift, reset_xcheck, slvt, check-floorplan, upper-metal: pass (release 1.0 and release 1.1)
     SIGNOFF PASS sf_slice-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   make signoff took 159 minutes (release 1.0's sign-off ran while the ECO was built)
   signoff run signoff/sf_slice_eco1.toml --release
     SIGNOFF PASS sf_slice-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make handoff 2 minutes, signoff run --release 20 minutes, 181 minutes in all

``frozen`` held release 1.1 to release 1.0's pins, outline, placement and clock tree, with the 19 removed gates and the two new clock sinks excepted by name. The goals on the frozen figures passed: 0 cells moved (at most 0), 44 cells added (at most 88) and 210 nets rerouted (at most 290). ``equiv`` proved the ECO netlist against the patched netlist, and ``rtl`` against the patched RTL. ``bench``, ``coverage`` (100% of lines and branches) and ``mutants`` (30 of 30 and 18 of 20) ran on the patched sources, and ``gatesim`` on both netlists. ``record`` wrote both configurations' figures to ``runs/signoff.csv``, which is committed from this run; the ``sf_slice`` rows are unchanged. In the release run ``record`` compared the 18 figures of ``sf_slice-eco1`` with them and passed, and no check was open, so the release bars held nothing.

Before and after
----------------

Worst slack of each mode and corner from the sign-off command's slack check, release 1.0 against release 1.1 (ps):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup 1.0
     - setup 1.1
     - hold 1.0
     - hold 1.1
   * - ``func``, SS
     - +14.3
     - +14.1
     - +24.5
     - +23.3
   * - ``func``, FF
     - +230.2
     - +231.1
     - +6.3
     - +6.3
   * - ``shift``, SS
     - +58.4
     - +69.1
     - +24.5
     - +23.3
   * - ``shift``, FF
     - +424.9
     - +431.8
     - +6.3
     - +6.3

The worst setup in ``func`` at SS fell by 0.2 ps and the worst hold at SS by 1.2 ps; the worst hold at FF, which sets the block's figure, is unchanged. These differences come from the new cells' loads and from wires that the detailed router moved beside the rerouted nets. Power at the workload is 59.19 mW against 59.25 mW, the static IR drop is 1.62% on VDD and 1.39% on VSS in both, and the clock report gives the same insertion, skew and slew at SS and FF (TT insertion 248.7 ps against 248.8 ps).

The sign-off command's figures of one database differ a little from run to run. On the development build, with the same ECO database (equal SHA-256) and four jobs in place of six, it gave setup +14.3 ps in ``func`` at SS, +53.6 ps in ``shift`` at SS, 211 nets rerouted and 59.26 mW. The figures of r16 are those of record.

Hand-off
--------

.. code-block:: text

   release 1.1
   commit dd53dcffc31658b75a4d90927dbc8c3eca704518
   tree dirty:
        M runs/signoff.csv
   check_abstract: build/handoff/sf_slice.lef agrees with the database
   check_model: SS: every group within 2.0 ps of the flat timing
   check_model: TT: every group within 2.0 ps of the flat timing
   check_model: FF: every group within 2.0 ps of the flat timing

``make handoff`` built release 1.1's set from the stage folder. The tree was dirty only by the rows that ``--record`` had just written to ``runs/signoff.csv``. The model check's largest differences are 1.13 ps at SS, 0.71 ps at TT and 0.55 ps at FF, as for release 1.0. The abstract has the 354 signal pins and the supply straps of release 1.0.

Layers
------

``scripts/gds_compare.py`` (the ``eco-layers`` target, commit 1e5d74a) compared the final GDS of release 1.0 and 1.1 of r16 layer by layer with a KLayout XOR, in deep mode so that each cell's shapes are compared once. It lists 25 of 38 layers as changed. Of the drawn layers these are the base layers GCut, Active, LIG, LISD, SDT, SLVT and LVT, the contacts V0, and every metal and via from M1 to M7. Well, fin, gate, Nselect, Pselect and the boundary are unchanged. The pin and label layers of the wells, M1 and M2 differ in their labels only, and those of M4, M5 and M7 are unchanged.

.. code-block:: text

   gds_compare: 11/0 Active changed 197 shapes in the XOR, area 2.9866 um2
   gds_compare: 19/0 M1 changed 1034 shapes in the XOR, area 1.8844 um2
   gds_compare: 20/0 M2 changed 9628 shapes in the XOR, area 15.2285 um2
   gds_compare: 40/0 M4 changed 2567 shapes in the XOR, area 33.1758 um2
   gds_compare: 60/0 M6 changed 301 shapes in the XOR, area 15.3446 um2
   gds_compare: 70/0 M7 changed 12 shapes in the XOR, area 0.0520 um2
   gds_compare: 25 of 38 layers changed

Release 1.0 has no spare cells, so the change places base cells: it is an all-layer ECO, and the base and every metal mask would be made again. The metals change well beyond the 44 cells, because the detailed router moved neighbouring wires as far up as M7.

Not checked
-----------

- The proofs of the netlist patch (``eco_prove.py``, with and without ``--all``) and the layer comparison ran by hand on r16's build with the scripts of commit 1e5d74a, outside ``make signoff``.
- The cases that the review listed as latent (a changed clock or output port, a new tie cell, an ``assign``) were not run.
- ``test-check-model`` and ``test-check-abstract`` were not run on release 1.1's set. ``test-eco-prove``, ``test-rebuilt-1.0`` and ``test-gds-compare`` were run on the development build, where each failed on its bad input.
- A clone of 7dac9d9 without the lock folder beside it passed ``.ci/run`` (11 passed, 0 failed, ``bench-eco1`` among them) in about 16.5 minutes while r16 ran beside it.
