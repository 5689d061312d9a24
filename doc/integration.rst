Integration of sf_slice
=======================

``sf_slice`` is one snoop filter slice of the coherent fabric. Eight instances are placed, one beside each home node, and each one serves the lines that the address interleave gives its home node. The block is hardened flat on ASAP7 with the reduced seven-layer stack (M1 to M7) and contains eight ``fakeram_256x128`` macros. Its ports, formats, registers and the rules for its environment are given in Interface of sf_slice, and its implementation in Specification of sf_slice.

These notes are for release 2.1, the slice of the SoC's faster grade, whose ``clk_core`` runs at 1066.7 MHz (937.5 ps). It fits the slot of release 1.x (`Ports`_). Its database is built from the main line's RTL, which has release 1.1's function with three interface faults mended (`Release 2.1`_). The measured figures in these notes are release 2.1's figures from run r22 at 937.5 ps. Where a figure of release 2.0 (r21), release 1.1 (r16, at 1.0 GHz) or release 1.0 (r15) is kept for comparison, its run is named beside it.

Release 2.1 was built by r22 in a checkout of commit e52af55 with ``make signoff SIGNOFF_FLAGS=--record``, ``make handoff`` and ``signoff run signoff/sf_slice_8533.toml --release``. Its stages up to the routing ECO had been built in the same checkout at commit 111ca34 and were not rebuilt, because the later commits change none of their inputs. ``make signoff`` ended in SIGNOFF PASS for ``sf_slice_8533``, with 29 checks passed and ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``record`` not applicable, and the project's own checks passed. ``make handoff`` built the set, and both of its checks passed. ``signoff run --release`` then ended in SIGNOFF PASS on the same build, with 30 checks passed and ``frozen``, ``antenna``, ``rebuilt`` and ``levels`` not applicable. Its ``record`` check compared 18 figures with those that ``make signoff`` had written to ``runs/signoff.csv``, and each agreed.

The worst setup slack of release 2.1 is +28.5 ps (``func``, SS) and its worst hold slack +3.8 ps (FF, in both modes), over both modes and all three corners of the sign-off command's slack check. Release 1.1 had +14.1 ps and +6.3 ps at 1.0 GHz (r16). Release 1.1 is release 1.0 with two error summary bits in ``STATUS``, added as a functional ECO, and each release 1.x is rebuilt from its own commit (cb645d7 for 1.0, dd53dcf for 1.1).

.. list-table:: Worst slack by mode and corner (r22)
   :header-rows: 1

   * - mode
     - setup, SS (ps)
     - setup, TT (ps)
     - setup, FF (ps)
     - hold, SS (ps)
     - hold, TT (ps)
     - hold, FF (ps)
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

Release 2.1
-----------

Release 2.1 is release 2.0 with three interface faults mended. An acknowledgment sampled at or before the edge that launches its probe's flit was taken, a write of ``ERR_INJECT`` at the edge of the previous setting's write-back lost the new setting, and a ``BIQ_LEVEL`` read could show the high-water mark below the occupancy. Releases 1.0, 1.1 and 2.0 carry all three faults. Integrators of release 2.0 find the rules that now hold in Interface of sf_slice, sections Probe link, Order and Register port. The ports, the register map and the clock are those of release 2.0.

Release 2.1 is a new database built through the whole flow at release 2.0's locked limits (``sf_slice_8533``, 937.5 ps), not an ECO on release 2.0. It has the same slot, pins and macro places. Its flow adds a step after the routing ECO, ``scripts/eco_vias.tcl``, which routes again every net whose VIA12 comes within 23 nm corner to corner of a pin's V1 cut (the kit's rule V1.S.2). In r22 this step routed one net again, ``clock_local_net2057``. Every view of the set changes, and the chip must take release 2.1's own timing models, netlist and SPEF. The hand-off manifest names release 2.1.

Release 2.0
-----------

Release 2.0 runs ``clk_core`` at 1066.7 MHz instead of 1.0 GHz and is otherwise release 1.1 at the ports. The register map, the latencies, the order rules and the rules for the environment are those of Interface of sf_slice, except for the three rules that release 2.0 breaks and release 2.1 mends (`Release 2.1`_). Every count of cycles there is of ``clk_core``, so the same counts take less time. The port delays outside the slice come from the fabric's wires and not from its clock, so they are unchanged, and the slice takes the whole 62.5 ps from its own side.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.x
     - releases 2.0 and 2.1
   * - ``clk_core``
     - 1.0 GHz, 1.0 ns
     - 1066.7 MHz, 937.5 ps
   * - port delays outside the slice (``hn_*``, ``prb_*``, ``cfg_*`` and scan)
     - 400 ps, 550 ps, 4 ns
     - unchanged
   * - bound from the pin on ``rst_core_n``, ``rst_cfg_n`` and ``slice_id``
     - 1 ns
     - 937.5 ps
   * - port registers from the mean ``clk_core`` arrival
     - at most 50 ps
     - at most 46.9 ps (5% of the period)
   * - ``rst_core_n`` minimum low time
     - 8 cycles, 8 ns
     - 8 cycles, 7.5 ns
   * - probe round trip and credit loop at full rate, with ``BIQ_DEPTH`` at 28
     - 20 and 8 cycles, 20 and 8 ns
     - 20 and 8 cycles, 18.75 and 7.5 ns
   * - die, pins, macro places, bump sites and power grid
     - die 227.718 x 153.12 um
     - unchanged
   * - ``STATUS``
     - bit 0 in release 1.0, bits 0 to 2 in release 1.1
     - bits 0 to 2, as in release 1.1

Release 2.0 was a new database built through the whole flow, not an ECO on release 1.1.

Release 1.1
-----------

``STATUS`` gains bit 1, set by every corrected error that the four ``ECC_COUNT`` registers count, and bit 2, set by every uncorrectable one (Interface of sf_slice, section Register port). Software that wrote 1 to bits 1 and 2 of ``STATUS`` on release 1.0 now clears them, and software that reads ``STATUS`` must mask the bits that it does not handle. Nothing else changes at the ports. The two releases have the same outline, pins and supply straps, the new registers hang on an existing leaf of the clock tree, and their timing models differ by at most 4.1 ps in any table entry (``scan_out[5]`` at SS, r16 against r15).

The change is an all-layer ECO, because release 1.0 has no spare cells. As built in r16, it adds 44 cells (5.42 um2): the two new registers (``SDFHx1``), clocked from the leaf of their unit's ``status_refused`` register and stitched into scan chains 3 and 4, and 42 gates of their logic and of the read data of bits 1 and 2. It removes 19 gates of release 1.0's read data that drive nothing after the change. No cell of release 1.0 moved or changed size. The ECO routed 145 nets again, and the sign-off command counts 210 nets whose wires changed, with the neighbours that the detailed router moved. The new registers are ``u_regs.status_corrected`` and ``u_regs.status_uncorrectable``, both on ``clock_leaf_net955``. The layers that change are the base layers Active, GCut, LIG, LISD, SDT, SLVT and LVT, the contacts V0, and every metal and via from M1 to M7 (``make eco-layers``, a KLayout XOR of the two GDS). Well, fin, gate, Nselect, Pselect and the boundary are unchanged. The pin and label layers of M1, M2 and the wells change with the cells, and those of M4, M5 and M7 do not.

Delivered views
---------------

In a checkout of the release's commit, ``make signoff`` and then ``make handoff`` build the set in ``build/handoff``. It first builds the views of the final database (GDS, abstract and the timing models of the three corners), copies them with the netlist, the SPEF and the set-up script, and writes the SDC of each mode. It then checks the abstract and the timing model against the database, writes the manifest, and fails when either check fails. All views are on the reduced stack, and in r22 ``scripts/check_upper_metal.py`` found no shape on M8, M9, V7 or V8 in the GDS or the abstract. The contents below are those of r22's set.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - GDS
     - ``sf_slice.gds``
     - the final layout. The kit has no layout of ``fakeram_256x128``, so its eight instances are empty black-box cells.
   * - LEF abstract
     - ``sf_slice.lef``
     - outline of 227.718 x 153.12 um, the 354 signal pins as placed, VDD and VSS on 36 M7 straps each, and obstructions on M1 to M7 from the south edge up to 152.19 um
   * - Liberty
     - ``sf_slice_SS.lib``, ``sf_slice_SS_early.lib`` and the same pair for TT and FF
     - timing models of ``func`` mode, late and early, described in `Timing models`_
   * - netlist
     - ``sf_slice.v``
     - the final Verilog netlist, scan inserted
   * - SPEF
     - ``sf_slice.spef``
     - parasitics of the final layout. The platform's extraction rules hold one RC corner, so one SPEF serves all three corners.
   * - SDC
     - ``sf_slice_func.sdc``, ``sf_slice_shift.sdc``
     - the constraints of each mode as OpenSTA writes them after reading ``constraints/sf_slice.sdc`` at SS. Each port budget is tied to the clock pin of its reference register, which the database sets. In r22 these are ``u_bank1.e6_tag_hi[11]$_SDFF_PP0_`` for ``clk_core`` and ``u_cfg_port.cfg_rdata[0]$_SDFF_PN0_`` for ``clk_cfg`` in ``func``, and ``u_bank1.inject_done$_SDFF_PN0_`` and ``u_cfg_port.cfg_ack$_SDFFE_PN0P_`` in ``shift``.
   * - set-up script
     - ``setup_platform.tcl``
     - the repository's ``scripts/setup_platform.tcl``, which builds the seven-layer platform
   * - manifest
     - ``MANIFEST``
     - the release (2.1 unless ``RELEASE`` names another), the commit, whether the tree was clean, the results of the two checks, and the SHA-256 of every other file

In r22 the manifest records release 2.1 and commit e52af55. The tree was dirty only in ``runs/signoff.csv``, which ``SIGNOFF_FLAGS=--record`` had just written, as in r16. Both checks passed, and the manifest records their results:

.. code-block:: text

   release 2.1
   commit e52af556f8bc242655cd0f19ba530255b330f5b2
   tree dirty:
        M runs/signoff.csv
   check_abstract: build/handoff/sf_slice.lef agrees with the database
   check_model: SS: every group within 2.0 ps of the flat timing
   check_model: TT: every group within 2.0 ps of the flat timing
   check_model: FF: every group within 2.0 ps of the flat timing

The abstract check (``scripts/check_abstract.tcl``) passed with the outline of 227.718 x 153.12 um, the 354 signal pins as placed, both supplies on their 36 M7 straps and the obstructions on M1 to M7 as in the database. Its signal pins have the layers and shapes of release 1.1's abstract (`Ports`_), and the centres of its straps are the x positions of the feed points in the ``[power]`` table of ``signoff/sf_slice_common.toml``.

.. list-table:: Pins of the abstract (r22)
   :header-rows: 1

   * - edge
     - layer
     - pins
   * - west
     - M4
     - 117 signal pins
   * - east
     - M4
     - 132 signal pins
   * - south
     - M5
     - 105 signal pins
   * - north
     -
     - none
   * - six columns across the die
     - M7
     - 36 VDD straps and 36 VSS straps, 0.544 um wide, from y = 3.231 to 152.049 um

The model check passed at every corner as given in `Timing models`_.

Platform set-up
---------------

The set-up script builds the seven-layer platform from the installed kit. It copies the kit's ASAP7 platform and removes M8, M9, V7 and V8, with V9 and the pad layer that stand on M9, from the technology LEF, the RC data, the extraction rules, the KLayout layer map and the routing tracks. It is run with ``tclsh`` from the root of a checkout::

   tclsh scripts/setup_platform.tcl -kit $FLOW_HOME/platforms/asap7 -out build/platform/asap7_7m

Both options have these values by default. The script prints the routing layers of the result and the layers that it deleted. The chip's own floorplan and extraction should use a platform built by the same script, so that the abstract, the parasitics and the layer map agree. The kit's DRC and LVS decks apply unchanged.

Ports
-----

The die is 227.718 x 153.12 um (34,868 um2) and the core 223.40 x 148.80 um, in releases 2.0 and 2.1 as in release 1.x, so any of these releases fits the same slot of the chip floorplan. The SRAMs stand along the north edge, which has no pin. Signal pins are on M4 on the west and east edges and on M5 on the south edge. Positions are pin centres in um from the lower-left corner of the die, y on the west and east edges and x on the south edge. The abstract holds the exact shapes. Release 2.1 places every pin where release 1.1's abstract has it, and in r22 all 354 signal pins of the delivered abstract were compared with the shapes of release 1.1's abstract that ``constraints/sf_slice_slot.tcl`` records. Every pin has the same layer and shape, so the table holds for both releases.

Budgets are the SDC's maximum input and output delays, counted from the mean arrival of the port's clock at the slice's registers, and every minimum delay is 0. The block's SDC drives every input with ``BUFx4_ASAP7_75t_L`` and loads every port with 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - edge and layer
     - position (um)
     - clock
     - budget
   * - ``clk_core``
     - in
     - west, M4
     - 66.06
     - 1066.7 MHz
     -
   * - ``rst_core_n``
     - in
     - west, M4
     - 40.14
     - asynchronous
     - 937.5 ps from the pin, no hold check
   * - ``hn_req_valid``, ``hn_req_data[63:0]``
     - in
     - west, M4
     - 24.01 to 52.24
     - ``clk_core``
     - 400 ps
   * - ``hn_req_ready``
     - out
     - west, M4
     - 42.73
     - ``clk_core``
     - 400 ps
   * - ``hn_rsp_valid``, ``hn_rsp_data[47:0]``
     - out
     - west, M4
     - 52.62 to 57.71
     - ``clk_core``
     - 400 ps
   * - ``prb_tx_valid``, ``prb_tx_data[63:0]``
     - out
     - east, M4
     - 16.33 to 64.52
     - ``clk_core``
     - 550 ps
   * - ``prb_tx_credit``
     - in
     - east, M4
     - 35.24
     - ``clk_core``
     - 550 ps
   * - ``prb_rx_valid``, ``prb_rx_data[63:0]``
     - in
     - east, M4
     - 29.96 to 42.35
     - ``clk_core``
     - 550 ps
   * - ``prb_rx_credit``
     - out
     - east, M4
     - 51.28
     - ``clk_core``
     - 550 ps
   * - ``clk_cfg``
     - in
     - south, M5
     - 149.00
     - 100 MHz
     -
   * - ``rst_cfg_n``
     - in
     - south, M5
     - 153.23
     - asynchronous
     - 937.5 ps from the pin, no hold check
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr[15:0]``, ``cfg_wdata[31:0]``
     - in
     - south, M5
     - 68.36 to 151.50
     - ``clk_cfg``
     - 4 ns
   * - ``cfg_ack``, ``cfg_rdata[31:0]``
     - out
     - south, M5
     - 149.39 to 159.37
     - ``clk_cfg``
     - 4 ns
   * - ``slice_id[2:0]``
     - in
     - south, M5
     - 143.63 to 147.56
     - static
     - 937.5 ps from the pin, no hold check
   * - ``scan_en``
     - in
     - south, M5
     - 19.98
     - static
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in[7:0]``
     - in
     - south, M5
     - 0.78 to 1.45
     - ``clk_core``, bit 7 on ``clk_cfg``
     - 4 ns in ``shift``, hold only in ``func``
   * - ``scan_out[7:0]``
     - out
     - south, M5
     - 17.48 to 18.54
     - ``clk_core``, bit 7 on ``clk_cfg``
     - 4 ns in ``shift``, hold only in ``func``

``prb_tx_data[48:33]`` are tied low, and no register reads ``cfg_wdata[31:17]``. In ``shift`` the home-node and probe ports keep their budgets against the 10 ns clock.

Timing models
-------------

``scripts/timing_model.tcl`` characterizes the routed database with its SPEF at each corner, in one OpenROAD session a corner, into two Liberty libraries of ``func`` mode. ``sf_slice_<corner>.lib`` holds the late clock-to-output delays and ``sf_slice_<corner>_early.lib`` the early ones, and both hold the same setup, hold and insertion arcs. The arcs are these:

- setup and hold arcs on each input whose paths end at a register, from the slack at the input with a zero budget against its clock's ideal edge, with the block's derates in and no clock uncertainty. The tables are indexed by the input's transition (5, 10, 20, 40, 80 and 160 ps) and the clock pin's transition (10, 20 and 40 ps).
- clock-to-output arcs on each output, from the latest arrival in the late library and the earliest in the early one, without derates. The tables, with the output transition, are indexed by the clock pin's transition (10, 20 and 40 ps) and the output load (1, 2.5, 5, 10, 20 and 40 fF).
- ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk_core`` and ``clk_cfg``, the earliest and latest arrival at the registers' clock pins without derates, indexed by the clock pin's transition.

Checks are not derated at the chip level, so the setup and hold arcs carry the block's derates (5% early and late, 10% on the SRAM's cell delays). Delays are derated at the chip level, so the clock-to-output and insertion arcs leave the block's derates out and take the chip's own OCV. The SDC's driving cell is left out of the models, and each input's capacitance is that of its own net and pins. In r22's SS model it is 0.68 to 5.86 fF on the inputs with setup or hold arcs (the largest on ``prb_rx_data``), 2.82 fF on ``clk_core`` and 2.49 fF on ``clk_cfg``. The clock transition is characterized from 10 to 40 ps, and a clock outside that range is timed by extrapolation.

OpenSTA keeps only one of two like arcs between the same pins, so the late library must be read for max and the early one for min::

   read_liberty -max sf_slice_SS.lib
   read_liberty -min sf_slice_SS_early.lib

In a session with several corners each pair is read as ``read_liberty -corner X -max`` and ``read_liberty -corner X -min``.

The following ports have no arcs:

- ``rst_core_n``, ``rst_cfg_n`` and ``slice_id[2:0]``, whose paths ``constraints/sf_slice.sdc`` bounds with ``set_max_delay`` of one ``clk_core`` period (937.5 ps) from the pin and no hold check
- ``scan_en``, which is held at 0 in ``func``
- ``cfg_wdata[31:17]``, which no register reads
- ``prb_tx_data[48:33]``, which are tied low

``scan_in[7:0]`` has hold arcs only, because setup from it is not checked in ``func``. For the same reason the clock-to-output arcs of ``scan_out[7:0]`` serve hold only. The models hold no ``shift`` timing, which at the chip level needs the netlist, the SPEF and ``sf_slice_shift.sdc``.

The table below gives the models' figures for each port group, read at a 20 ps input transition, a 20 ps clock transition and a 5 fF load. These are the third point of the first index and the second point of the second index in the constraint tables, and the second point of the first index and the third point of the second index in the delay tables. Each figure is the worst of rise and fall and of the group's pins. Setup and hold are the largest requirement of the group's inputs, relative to the rising edge at the model's clock pin. A negative setup requirement means that data may arrive after that edge, because the slice's registers are clocked one insertion delay later. The clock-to-output figures are the latest delay of the late library and the earliest of the early one. The figures are those of r22's models in ``build/handoff``. The last column gives release 1.0's figure at SS (r15, 1.0 GHz) for comparison. The largest change from r15 is in the latest clock-to-output delay of the ``prb_tx_`` outputs, 135.1 ps more at SS, and the next is in the setup of the ``hn_req_`` inputs, which now need 125.9 ps more.

.. list-table:: Timing models by port group (r22)
   :header-rows: 1

   * - ports
     - figure (ps)
     - SS
     - TT
     - FF
     - SS in r15
   * - ``hn_req_valid``, ``hn_req_data``
     - setup
     - 96.1
     - 45.7
     - 15.3
     - -29.8
   * -
     - hold
     - 184.1
     - 149.3
     - 135.1
     - 174.1
   * - ``hn_req_ready``
     - clock to output, latest
     - 469.6
     - 350.3
     - 283.2
     - 488.5
   * -
     - clock to output, earliest
     - 436.8
     - 327.9
     - 267.0
     - 461.6
   * - ``hn_rsp_valid``, ``hn_rsp_data``
     - clock to output, latest
     - 595.4
     - 438.2
     - 353.1
     - 626.9
   * -
     - clock to output, earliest
     - 376.7
     - 282.5
     - 229.6
     - 367.7
   * - ``prb_tx_credit``
     - setup
     - -76.7
     - -75.7
     - -76.9
     - -76.1
   * -
     - hold
     - 159.0
     - 134.5
     - 123.4
     - 155.5
   * - ``prb_tx_valid``, ``prb_tx_data``
     - clock to output, latest
     - 556.8
     - 413.4
     - 334.0
     - 421.7
   * -
     - clock to output, earliest
     - 322.6
     - 246.1
     - 203.3
     - 320.3
   * - ``prb_rx_valid``, ``prb_rx_data``
     - setup
     - 63.9
     - 30.9
     - 9.5
     - 81.0
   * -
     - hold
     - 195.0
     - 152.3
     - 134.4
     - 146.5
   * - ``prb_rx_credit``
     - clock to output, latest
     - 391.7
     - 293.3
     - 239.0
     - 438.7
   * -
     - clock to output, earliest
     - 374.5
     - 282.1
     - 230.5
     - 418.4
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - setup
     - 106.9
     - 71.2
     - 54.0
     - 109.0
   * -
     - hold
     - 27.2
     - 25.1
     - 25.5
     - 25.9
   * - ``cfg_ack``, ``cfg_rdata``
     - clock to output, latest
     - 246.7
     - 174.0
     - 132.0
     - 232.7
   * -
     - clock to output, earliest
     - 173.3
     - 123.4
     - 93.8
     - 172.6
   * - ``scan_in``
     - hold
     - 188.8
     - 154.6
     - 137.2
     - 194.1
   * - ``scan_out``
     - clock to output, latest
     - 547.0
     - 414.0
     - 337.8
     - 536.1
   * -
     - clock to output, earliest (``scan_out[7]``, ``clk_cfg``)
     - 235.1
     - 173.7
     - 137.5
     - 257.4

``make handoff`` checks the models of every corner with ``scripts/check_model.tcl``. At each corner one session times the flat final database with its SPEF and the block's SDC in ``func`` and records the worst setup and hold slack of each port group. A second session times a wrapper around one instance of the models with the same SDC. Each port delay is moved there by the difference between the budget's reference register in the flat timing and the model's clock pin, so that the registers outside the wrapper are clocked as in the flat timing. The check passes when every group is within 2 ps of the flat figure at every corner. In r22 every group is within 2 ps at every corner. The largest difference is 1.13 ps at SS and 0.55 ps at FF, each on the hold of ``hn_rsp_``, and 0.88 ps at TT, on the hold of ``prb_rx_`` (``build/sf_slice/reports/check_model.log``). The table gives r22's figures at SS, with release 1.1's flat setup slack at 1.0 ns (r16) beside them. The smallest setup slack of a port group is that of ``prb_tx_``, 20.83 ps, where release 2.0 had 188.20 ps (r21). In the sign-off command's slack check the worst output path of ``func`` at SS also ends at ``prb_tx_valid`` (+34.3 ps), and it starts at the register ``u_biq.launch_valid``.

.. list-table:: Model check at SS (r22)
   :header-rows: 1

   * - port group
     - setup, flat (ps)
     - setup, model (ps)
     - hold, flat (ps)
     - hold, model (ps)
     - setup, flat, r16 at 1.0 ns (ps)
   * - ``hn_req_``
     - 150.94
     - 151.92
     - 29.90
     - 30.34
     - 306.74
   * - ``hn_rsp_``
     - 130.35
     - 130.32
     - 136.45
     - 137.58
     - 161.41
   * - ``prb_tx_``
     - 20.83
     - 20.80
     - 53.86
     - 54.23
     - 226.85
   * - ``prb_rx_``
     - 32.86
     - 33.84
     - 24.30
     - 25.25
     - 77.03
   * - ``cfg_``
     - 5756.81
     - 5757.81
     - 48.91
     - 49.30
     - 5755.99


Clocks
------

``clk_core`` (1066.7 MHz, 937.5 ps) is the fabric clock, and its pin is on the west edge on M4 at y = 66.06 um. The home node and the probe network launch from the same fabric spine as the slice, and the port budgets (400 ps on ``hn_*``, 550 ps on ``prb_*``) count from the mean clock arrival at the slice's registers. The spine must therefore clock the port registers of the home node and the network at the time of the slice's clock pin plus that mean arrival (248.7 ps at SS in r22). A port register of the slice that is clocked earlier or later than the mean spends the difference from its budget, and the slice's own timing already covers it.

.. list-table:: ``clk_core`` (r22)
   :header-rows: 1

   * - figure (ps)
     - limit
     - SS
     - TT
     - FF
     - SS in r16 (release 1.1, 1.0 GHz)
   * - insertion delay, earliest to latest sink
     - at most 350
     - 253.5 to 300.3
     - 194.7 to 236.3
     - 163.1 to 203.1
     - 247.0 to 313.7
   * - insertion delay at the macro clock pins
     -
     - 257.5 to 264.1
     - 197.9 to 204.0
     - 165.9 to 171.7
     - 258.1 to 267.5
   * - skew, macro clock pins included
     - at most 80
     - 46.7
     - 41.6
     - 40.1
     - 66.7
   * - worst clock slew over the tree pins of both clocks
     - at most 60
     - 43.5
     - 40.3
     - 40.0
     - 46.8
   * - mean arrival at the registers
     -
     - 248.7
     - 194.0
     - 165.0
     - 250.1
   * - largest distance of a port register from the mean
     - at most 46.9 (5% of 937.5 ps)
     - 12.2
     - 9.9
     - 11.8
     - 17.0
   * - model, ``min_clock_tree_path`` to ``max_clock_tree_path`` at a 20 ps clock transition
     -
     - 215.3 to 271.6
     - 168.5 to 216.4
     - 143.3 to 187.9
     - 211.2 to 284.4

The insertion, skew and slew rows are from ``scripts/clock_report.tcl`` on the final database and SPEF, and both modes give the same figures. Each sink's latency there is its late rising arrival with the block's 5% derate and the SDC's driving cell in, over 8,858 sinks in r22 (8,850 flip-flops and the 8 macro clock pins). The slew row covers the 10,880 tree pins of ``clk_core`` and the 92 of ``clk_cfg``. The mean arrival and the port registers' distance from it are from the clocks check of the sign-off command in ``func``, over 349 port registers of ``clk_core`` in r22. That mean is taken over the registers without the macros, each at the midpoint of its early and late arrival with derates and the driving cell in. The model row is the rising-edge value of the models' insertion arcs, without derates or driver, which is the figure that the chip's tools read.

``clk_cfg`` (100 MHz) is asynchronous to ``clk_core`` and has no latency requirement beyond its 4 ns port budget. Its pin is on the south edge on M5 at x = 149.00 um, and it clocks 72 flip-flops in r22.

.. list-table:: ``clk_cfg`` (r22)
   :header-rows: 1

   * - figure (ps)
     - limit
     - SS
     - TT
     - FF
     - SS in r16 (release 1.1, 1.0 GHz)
   * - model, ``min_clock_tree_path`` to ``max_clock_tree_path`` at a 20 ps clock transition
     -
     - 40.6 to 90.3
     - 31.6 to 67.9
     - 25.9 to 55.0
     - 40.6 to 89.4
   * - spread of the two arcs
     -
     - 49.7
     - 36.3
     - 29.0
     - 48.8
   * - mean arrival at the registers
     -
     - 95.5
     - 69.8
     - 55.2
     - 94.5
   * - largest distance of a port register from the mean
     - at most 500
     - 40.3
     - 29.6
     - 23.7
     - 39.2

The clock report measures the slew of the 92 ``clk_cfg`` tree pins but not the insertion or skew of ``clk_cfg``, so these were not measured in r22. The port register row is over the 68 port registers of ``clk_cfg`` in ``func``. The spread of the two model arcs, from the earliest early arrival to the latest late one, is an upper bound on its skew without derates.

Both clocks must run whenever their reset is asserted, because the resets are applied synchronously.

Power
-----

Power enters at bump sites on the package's 40 um grid, at (20 + 40i, 20 + 40j) um from the lower-left corner of the die, VDD where i + j is even and VSS where it is odd. The die holds six site columns and four site rows, 24 sites with 12 for each net. Each site column carries six VDD straps on M7 to the west of the sites' x position and six VSS straps to the east, 0.544 um wide at a pitch of 0.768 um and running from y = 3.23 to 152.05 um. These are the abstract's supply pins, 36 on each net. A site feeds each of the six straps of its net at the site's height, and each of these is a feed point of the IR analysis, 72 on each net (the ``[power]`` table of ``signoff/sf_slice_common.toml``). The package's bump map must place the same net on each site.

The IR analysis of the sign-off command is static, at TT and 0.70 V, with the power of the workload below and ideal supplies at the feed points. The drop is therefore measured from the feed points down, and any drop in the bumps, the package and the chip's grid above them adds to it. The chip's limit of 3% (21 mV) on each net is divided between the levels as follows.

.. list-table:: Static IR drop and power (r22)
   :header-rows: 1

   * - figure
     - limit
     - r22 at 937.5 ps
     - r16 (release 1.1) at 1.0 ns
   * - static IR drop, VDD
     - 21 mV
     - 11.4 mV (1.63%), at (183.60, 133.11) um, 54% of the limit
     - 11.4 mV (1.62%)
   * - static IR drop, VSS
     - 21 mV
     - 10.1 mV (1.45%), at (94.80, 84.24) um, 48% of the limit
     - 9.7 mV (1.39%)
   * - left for the levels above the feed points
     -
     - 9.6 mV on VDD, 10.9 mV on VSS
     - 9.6 mV on VDD, 11.3 mV on VSS
   * - power at the workload, TT
     -
     - 62.2 mW
     - 59.2 mW
   * - of which the eight SRAMs
     -
     - 44.3 mW
     - 42.8 mW
   * - of which the standard cells
     -
     - 18.0 mW, 5.0 mW of it in the clock network
     - 16.4 mW, 4.7 mW of it in the clock network

The power is that of the sign-off command's power check at TT in ``func``, from the activity of the testbench's sustained workload (test ``workload``, seed 3) with ``clk_core`` at 937.5 ps and every one of the 176,959 pins annotated in r22. The activity comes from a run without cell delays, so glitch power is left out. The standard cells include the 812 spare cells and their 163 ties. The SRAMs' 44.3 mW are the 24.3 mW of their Liberty view and the 2.5 mW for each macro (20 mW for the eight) that Specification of sf_slice, section Power grid, takes for IR analysis.

Reset sequencing
----------------

Both resets are asynchronous at the pins, synchronized in their own domain and applied synchronously. They may be asserted in any order and at any time.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - alone, it
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles
     - clears the pipelines, the bank queues, the back-invalidation queue, the credits and the registers, and then writes invalid entries into the arrays in 256 cycles
   * - ``rst_cfg_n``
     - 4 ``clk_cfg`` cycles
     - clears only the register port side of the handshake and holds ``cfg_ack`` low. The registers, which live in the ``clk_core`` domain, keep their values.

``rst_core_n`` belongs to the coherent fabric. It must be asserted together with the resets of the home node, the probe network and every agent's coherent cache. ``hn_req_ready`` is low from the first ``clk_core`` edge at which the synchronized reset is seen until initialization ends, 256 to 270 cycles after ``rst_core_n`` rises, and a request offered in the first cycle after that is accepted. The slice then pulses ``prb_rx_credit`` eight times, and the network may return probe credits only after the first of these pulses.

A register access made during a core reset is performed after initialization. One in flight when the core reset starts may instead have been performed just before it, and a write is then cleared by the reset, so a write racing a core reset must be repeated. The read data survives a core reset, so a read cut short by the reset returns the value read. During ``rst_cfg_n`` a write in flight may or may not take effect, and the next access starts only after the core side has lowered its acknowledgment.

Rules for the environment
-------------------------

The home node, the agents and the probe network must follow the rules in the sections Rules for the home node, the agents and the network, Full rate on the link and Order of Interface of sf_slice. Without them the slice can lose track of a sector, deadlock on a back-invalidation or hand out stale data. One lookup per cycle is sustained only when the probe round trip and the acknowledgment credit loop meet the full-rate condition given there. With ``BIQ_DEPTH`` at 28, the probe round trip may be at most 20 cycles and the credit loop at most 8 cycles, of which the slice takes one. At 937.5 ps these are 18.75 ns and 7.5 ns.

Slice number
------------

``slice_id[2:0]`` is a static strap. It must be tied to the slice's number in the address interleave, distinct for each of the eight instances, and must never change while either clock runs, because its paths are only bounded to one ``clk_core`` period (937.5 ps) from the pin and have no hold check. Probes carry it, and acknowledgments carrying another number are dropped and counted.

Scan
----

The slice has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, which hold every flip-flop of the design (8,922 in r22). They are ``SDFHx1`` to ``SDFHx4`` scan flip-flops, whose output inverts, so a chain with an odd number of flip-flops returns its input inverted. The 50 spare flip-flops have their clock pins tied low and are on no chain. Shift runs at 100 MHz on both clocks, with ``scan_en`` high, and the scan ports' budgets are 4 ns in and out. In r22 the worst setup slack at a scan output in ``shift`` is 5.65 ns at SS (``scan_out[6]``). ``scan_en`` must be held low in functional mode. During shift the SRAM enables are held low and the arrays are not written. Functional operation after scan starts with ``rst_core_n`` and ``rst_cfg_n`` asserted together, each for at least its minimum low time. They clear the shifted state, and the core reset initializes the arrays again.

.. list-table:: Scan chains (r22)
   :header-rows: 1

   * - chain
     - clock
     - length
     - output
   * - 1, 2, 4, 5 and 6
     - ``clk_core``
     - 1,264 flip-flops each
     - as shifted in
   * - 0 and 3
     - ``clk_core``
     - 1,265 flip-flops each
     - inverted
   * - 7
     - ``clk_cfg``
     - 72 flip-flops
     - as shifted in

The lengths are those that ``scripts/scan_shift.py`` found in the final netlist of r22 during ``make signoff``, where it shifted a pattern through every chain and each chain returned it. They change with the netlist. In release 1.1 (r16) chains 0, 3 and 4 held 1,228 flip-flops and chains 1, 2, 5 and 6 held 1,227, so the chip's scan patterns must be made from release 2.1's netlist.

Estimates
---------

The following figures are not fully measured:

- The kit's ``fakeram_256x128`` has only a typical Liberty view. At SS and FF the macro's delays and checks are therefore the typical ones with the SDC's 10% derate, and the timing of every path that starts or ends at a macro is an estimate, in the sign-off figures and in the timing models alike. The SRAMs' power, and with it the IR drop, rests on the same view and on the 2.5 mW taken for each macro.
- The drc check of the sign-off command runs the platform's KLayout deck on a sample of windows. On a die of more than 36 windows of 10 um it checks 36 windows or a fifth of them, whichever is more. In r22 it checked 74 of the 368 windows and found no violation outside the 16 rules that stock blocks also break (54,595 markers in those rules are not judged). Elsewhere the layout rests on the router's own check, which ended with 0 violations in the ECO's detailed route and after ``scripts/eco_vias.tcl``. That script measures the V1 corner spacing of every router VIA12 of the die, but only against the V1 cuts of pins. The sample can miss violations, and in r13 it passed a database on which the router had reported 541.
- The eight SRAM instances have no layout, so DRC and LVS take them as their LEF pins.
- One RC corner is extracted, and the same parasitics serve SS, TT and FF.
