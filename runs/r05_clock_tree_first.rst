r05: first clock tree and global route
======================================

The placed database of r02 was taken through the project's own clock tree (``scripts/cts.tcl``), the routing stage's global route and its repair (``scripts/route.tcl``), on 4 threads, with the tree script in a state earlier than the one committed, which has not been run since. The tree is built by the script rather than by ``clock_tree_synthesis``. Registers hang on ``BUFx16f`` leaves of at most 36 flip-flops within 30 um, leaves share ``BUFx24`` split buffers, every clock gate drives split buffers only, and each of the eight macro clock pins has its own ``BUFx8`` leaf with shared split and channel buffers above it. Local and branch buffers lead to trunk drivers at the middle of the die, 2 um below the macro row, and the root sits at the west pin. Only the trunk nets carry a non-default rule, double width and spacing, on M6 and M7.

.. code-block:: text

   clock tree, SS, after repair (report_clock_latency)
     clk_core rise   min 130.21 ps  u_bank1.init_row[0]/CLK
                     max 261.75 ps  u_biq.g_entry[7].stored_line[31]/CLK
                     skew 131.54 ps
   first paths of the tree stage's setup report   +35.3 ps (slice_id to u_biq.used, the max-delay group)
   first paths of its hold report                 +9.8 ps (cfg_addr to u_cfg_port.cfg_fwd_addr)

   global route, before repair     WNS -172.0 ps, TNS -19,897 ps, hold -28.5 ps, TNS -5,917 ps
     repair_design                 113 slew and 3 capacitance faults
     repair_timing                 134 setup and 1,324 hold endpoints
   global route, after repair      WNS +1.7 ps, TNS 0, hold +4.7 ps, no congestion report (no overflow)

   detailed route on 4 threads     23,864 violations after iteration 0 (20 minutes), 5,435 after 1,
                                   4,858 after 2, 112 after 9, 107 to 114 from iterations 10 to 15,
                                   233 after 17; stopped

   route_drc.rpt after iteration 10 (109 markers)
     105  Rect Only        on M2 to M5, all on clk_core_trunk and clk_core_branch_*
       2  Metal Spacing
       2  Lef58EolKeepOut

Insertion meets its 350 ps limit, with 88 ps to spare, but the skew of 131.5 ps is over the 80 ps limit. The spread runs from the first leaf in bank 1 to the far entries of the back-invalidation queue, so the leaves nearest the root need padding or the branches to the middle of the die need balancing; the macro leaves are within the same range. The tree stage's reports were read only for their first paths, not for the worst slack over every group. Setup and hold close at global route after repair. Detailed routing stalled near 110 markers, rose again to 233 at iteration 17, and was stopped as not converging. Almost all of them are the kit's rectangle-only rule on M2 to M5, at the via stacks that take the trunk and branch nets from M6 and M7 down to their buffer pins: the double-width rule of ``create_ndr -width *2`` applies on every layer, so the landing shapes on the lower layers become L-shaped. The fix for the next run is to give the rule its width on M6 and M7 only and default widths below. The ECO, the GDS and the views are open. The project's own clock report (``scripts/clock_report.tcl``), which measures insertion, skew and the clock slew at every tree pin at every corner and mode, was not run on a routed database.

Correction: the skew of 131.5 ps above is the spread between the fast corner's earliest arrival and the slow corner's latest, as ``report_clock_latency`` gives them with both corners loaded. The project's clock report, one corner a session, is in r07.
