r18: placement of the main line at a 937.5 ps core clock
========================================================

The main line, with release 1.1's function (commit 8d8cfee), was synthesized and placed with the func core period at 937.5 ps, the clock of release 2.0, by ``make place CORE_PERIOD_PS=937.5`` in a clean checkout with an empty build folder. The same commit was placed at the main line's 1.0 ns beside it. Both runs have the scan flip-flops (8,664), the 139 clock gates, the 5% derates and 30 ps of setup uncertainty of the SDC, with ideal clocks. Nothing in the flow was changed for the faster clock, so this is a measurement of the design as it stands. The endpoint tables come from ``make endpoint-classes`` (``scripts/endpoint_classes.tcl``, commit 4da2109) on each placed database.

Synthesis gave the same netlist at both periods (``synth.v`` equal byte for byte), although ABC was given ``-D 937.5`` and ``-D 1000``: 40,697 cells, 17,057.5 um2 with the macros. The floorplan, power grid, scan swap and global placement are not timing driven, so both runs placed the same cells in the same places, and they differ only in the repair of the placement stage.

.. list-table::
   :header-rows: 1

   * - figure
     - 937.5 ps
     - 1.0 ns
   * - WNS before repair, after global placement
     - -232.8 ps
     - -170.3 ps
   * - TNS before repair
     - -5,513.3 ps
     - -1,992.5 ps
   * - WNS and TNS after ``repair_design`` (132 nets buffered, 58 cells resized at both periods)
     - -107.1 ps, -2,354.7 ps over 50 endpoints
     - -44.6 ps, -613.5 ps over 21 endpoints
   * - WNS after ``repair_timing``, on its own estimate before legalization
     - +5.4 ps (7 cells resized)
     - +22.6 ps (2 cells resized)
   * - WNS after repair and legalization
     - -12.9 ps
     - +21.5 ps
   * - TNS after repair and legalization
     - -43.8 ps over 4 endpoints
     - 0
   * - SLVT share (``scripts/check_slvt.tcl``)
     - 21.1% (8,650 of 40,948 cells)
     - 21.1% (8,645 of 40,948 cells)
   * - placed instances
     - 44,907 (40,949 cells with 3,950 taps, 8 SRAMs)
     - 44,907
   * - cell area with the macros
     - 18,072.8 um2, 54% of the core
     - 18,072.8 um2

The 20 worst endpoints at 937.5 ps, grouped by class and by the units of their start and end:

.. code-block:: text

   class                       from            to                  worst  endpoints
   register to register        u_bank0         u_bank0             -12.9  4
   register to register        u_ingress       u_biq                 1.8  3
   register to register        u_ingress       u_ingress             8.2  7
   register to register        u_bank1         u_egress             11.0  2
   register to register        u_reset_sync    u_bank0              12.2  1
   register to register        u_regs          u_bank0              12.2  3

The four failing endpoints are bits 1 to 4 of ``u_bank0.ecc_syndrome``, all from ``u_bank0.e4_tag_double[5]``. The path goes through a chain of AND gates and three weak drivers: an ``AND3x1`` on 15.0 fF with a 238 ps slew, an ``INVx1`` on 22.7 fF with 199 ps, and a ``NOR2x1`` on 11.5 fF with 179 ps. These were at +49.6 ps at 1.0 ns, and 62.5 ps less period leaves -12.9 ps. ``repair_timing`` read them above +5.4 ps before legalization and did not work on them, so legalization cost them about 18 ps that the repair never saw. The other groups pass: the fan-out of ``u_ingress.arrival_data`` into the arrival valid bits and the queue's free count, which leads the 1.0 ns list at +21.5 ps, was repaired to +1.8 ps, and the victim paths of both banks follow at +11 ps and more.

.. code-block:: text

   at 1.0 ns
   class                       from            to                  worst  endpoints
   register to register        u_ingress       u_ingress            21.5  15
   register to register        u_ingress       u_biq                28.0  3
   register to register        u_bank0         u_bank0              49.6  2

No SRAM, port or clock gate path is among the 20 worst at either period. The clock tree, routing and hold were not run at 937.5 ps, so the insertion delay, skew and extraction that the 1.0 ns releases lose between placement and sign-off (release 1.0 in r16: +20.7 ps at placement, -13.3 ps routed before the routing ECO, +14.3 ps at sign-off) are not in these figures.
