Integration of sf_slice
=======================

``sf_slice`` is one snoop filter slice of the coherent fabric. Eight instances are placed, one beside each home node, and each one serves the lines that the address interleave gives its home node. The block is hardened flat on ASAP7 with the reduced seven-layer stack (M1 to M7) and contains eight ``fakeram_256x128`` macros. Its ports, formats, registers and the rules for its environment are given in the interface specification, and its implementation in the specification of sf_slice.

Delivered views
---------------

All views are built from a clean checkout by the Makefile, and all are on the reduced stack. None has a shape on M8, M9, V7 or V8.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the final layout, macros included
   * - LEF abstract
     - outline, signal and supply pins, and obstructions, all on M1 to M7
   * - Liberty
     - a timing model for each corner (SS 0.63 V 100 C, FF, TT), with ``clk_core`` insertion delay included
   * - netlist
     - the final Verilog netlist, scan inserted
   * - SPEF
     - parasitics of the final layout, from the platform's extraction rules, which hold one RC corner
   * - SDC
     - constraints of the modes ``func`` and ``shift``
   * - set-up script
     - ``scripts/setup_platform.tcl``, which builds the seven-layer platform

The SRAM macro has a typical-only Liberty view, so the timing of macro paths in the delivered Liberty models is an estimate at the SS and FF corners.

Platform set-up
---------------

The set-up script builds the seven-layer platform from the installed kit. It copies the kit's ASAP7 platform and removes M8, M9, V7 and V8, with V9 and the pad layer that stand on M9, from the technology LEF, the RC data, the extraction rules, the KLayout layer map and the routing tracks. It is run with ``tclsh`` from the root of a checkout::

   tclsh scripts/setup_platform.tcl -kit $FLOW_HOME/platforms/asap7 -out build/platform/asap7_7m

Both options have these values by default. The script prints the routing layers of the result and the layers that it deleted. The chip's own floorplan and extraction should use a platform built by the same script, so that the abstract, the parasitics and the layer map agree. The kit's DRC and LVS decks apply unchanged.

Clocks
------

``clk_core`` (1.0 GHz) is the fabric clock. The home node and the probe network launch from the same fabric spine as the slice, and the port budgets (400 ps on ``hn_*``, 550 ps on ``prb_*``) count from the mean clock arrival at the slice's registers. The spine must therefore deliver the clocks of the home node's and the network's port registers balanced to the slice's insertion delay.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured
   * - ``clk_core`` insertion delay, mean at the registers, SS
     - at most 350 ps
     - open
   * - ``clk_core`` insertion delay, mean at the registers, FF
     - at most 350 ps
     - open
   * - ``clk_core`` skew, macro clock pins included
     - at most 80 ps
     - open

``clk_cfg`` (100 MHz) is asynchronous to ``clk_core`` and has no latency requirement beyond its 4 ns port budget. Both clocks must run whenever their reset is asserted, because the resets are applied synchronously.

Reset sequencing
----------------

``rst_core_n`` belongs to the coherent fabric. It must be asserted together with the resets of the home node, the probe network and every agent's coherent cache, and held for at least 8 ``clk_core`` cycles. After it is released, the slice initializes its arrays and raises ``hn_req_ready`` 256 to 270 cycles later. It then pulses ``prb_rx_credit`` eight times, and the network may return probe credits only after the first of these pulses.

``rst_cfg_n`` clears only the register port side and must be held for at least 4 ``clk_cfg`` cycles. The two resets may be asserted in any order and at any time. A register access made during a core reset is performed after initialization. One in flight when the core reset starts may instead have been performed just before it, and a write is then cleared by the reset, so a write racing a core reset must be repeated. The read data survives a core reset, so a read cut short by the reset returns the value read.

Rules for the environment
-------------------------

The home node, the agents and the probe network must follow the rules in the sections Rules for the home node, the agents and the network, Full rate on the link and Order of the interface specification. Without them the slice can lose track of a sector, deadlock on a back-invalidation or hand out stale data. One lookup per cycle is sustained only when the probe round trip and the acknowledgment credit loop meet the full-rate condition given there. With ``BIQ_DEPTH`` at 28, the probe round trip may be at most 20 cycles and the credit loop at most 8 cycles, of which the slice takes one.

Slice number
------------

``slice_id[2:0]`` is a static strap. It must be tied to the slice's number in the address interleave, distinct for each of the eight instances, and must not change while ``rst_core_n`` is released. Probes carry it, and acknowledgments carrying another number are dropped and counted.

Scan
----

The slice has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, built from ``SDFHx1`` flip-flops whose output inverts. A chain with an odd number of flip-flops therefore returns its input inverted. Shift runs at 100 MHz on both clocks, with ``scan_en`` high. ``scan_en`` must be held low in functional mode. During shift the SRAM enables are held low and the arrays are not written. Functional operation after scan starts with a core reset, which clears the shifted state and initializes the arrays again.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - length
   * - 0 to 6
     - ``clk_core``
     - 1,227 or 1,228 flip-flops each
   * - 7
     - ``clk_cfg``
     - 72 flip-flops

The lengths are those of the placed netlist of run r02, where ``scripts/scan_shift.py`` shifted a pattern through every chain. They change with the netlist, and the final netlist sets them.

Power
-----

Power enters at bump sites on the package's 40 um grid, at (20 + 40i, 20 + 40j) um from the lower-left corner of the die, VDD where i + j is even and VSS where it is odd. Each site feeds the six M7 straps of its net beside it, and each of those straps is a feed point of the IR analysis at the site's height (the ``[power]`` table of ``signoff/sf_slice.toml``). The package's bump map must place the same net on each site. The static IR drop of the slice, at most 21 mV (3% of 0.70 V) on each net, is measured from these feed points down, so any drop in the bumps and the package above them is outside it.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured
   * - die size
     - about 3:2 at 52% utilization
     - 228.37 x 153.12 um die, 224.05 x 149.34 um core (r02), final at RTL freeze
   * - bump sites per net
     -
     - 12 of 24
   * - feed points per net
     -
     - 72, six per site
   * - static IR drop, VDD
     - at most 21 mV
     - open
   * - static IR drop, VSS
     - at most 21 mV
     - open
   * - power at the workload's activity, TT
     -
     - open

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - outline and pin positions
     - measured at r02, fixed at RTL freeze
   * - insertion delay, skew and clock slew
     - open
   * - scan chain lengths
     - measured at r02, set by the final netlist
   * - IR drop and power
     - open, grid built and not analysed
   * - sign-off result
     - open
