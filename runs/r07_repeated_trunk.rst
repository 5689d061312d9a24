r07: repeated trunk and the clock report at the tree stage
==========================================================

The placement of r04 (its RTL, scripts and constraints are unchanged up to placement at this commit) was taken through the tree stage of commit 68c51fe on 4 threads, and again through that of 3b088c4, which adds port buffers, split tie cells and the trunk rule at minimum width, and then into routing.

Reading of r05 and r06 corrected
--------------------------------

The skew of 131.5 ps (r05) and 143 ps (r06) came from ``report_clock_latency`` in a session with both corners loaded, whose ``min`` column is the earliest arrival at the fast corner and whose ``max`` column the latest at the slow one. The project's clock report (``scripts/clock_report.tcl``, one corner a session) gave for the tree of r06:

.. code-block:: text

   r06 tree, func, placement estimate   SS  skew 37.7 ps, insertion 302.2 ps
                                        TT  skew 42.1 ps, insertion 250.0 ps
                                        clock slew up to 125.5 ps at 19 trunk pins (limit 60)
   r06 routed, routing stage's SPEF     SS  skew 73.0 ps, insertion 343.5 ps
                                        clock slew up to 198.3 ps at 43 pins, the middle and branch inputs

So the limit that r06 missed was the 60 ps clock slew on the trunk, not the skew, and the routed insertion came within 7 ps of its limit.

Changes
-------

* The trunk has repeaters: the root at the pin, one repeater, and a hub at the middle of the die that drives the nine middle drivers on a short wire; each wire from a middle driver to a branch buffer has one repeater at its midpoint, the count that the longest wire (139 um) needs for segments of at most 70 um, so that every branch is equally many stages from the pin. Trunk cells are ``BUFx16f`` in SLVT, which at a segment's load is about 5 ps faster than ``BUFx24``. Spans of 35 um (three repeaters on each wire, ``BUFx24``) and 60 um were tried first: they gave 399 ps and 322 ps of insertion at SS.
* The whole ``clk_core`` tree is SLVT, and a cell whose sinks arrive more than 8 ps before its level's median is swapped to LVT.
* The slew targets of the tree's sizing are 35 ps above the gate level and 40 ps below it, 5 ps under those of r06.
* ``scan_en`` has a buffer tree: leaves of at most 32 SE pins within 30 um, middle buffers of up to 12 leaves within 80 um, and a root at the port; the case analysis on ``scan_en`` is lifted for ``repair_design``, which then buffers the middle buffers' die-wide net.
* Buffers and their output nets no longer share a name.

Figures
-------

.. code-block:: text

   tree stage (cts.log)          9 middle drivers, 18 repeaters and the hub, 1 on each branch wire
                                 WNS +10.9 ps, hold -1.2 ps (TNS -1.6 ps) after repair and legalization
                                 51,017 instances, 18,651 um2 (68c51fe)
                                 3b088c4: 179 input and 141 output port buffers, 64 tie cells,
                                 5,289 hold buffers, 51,267 instances, 18,668 um2, same slacks
                                 scan_en tree 329 buffers, worst slew 209.8 ps at SS
   clock report, func and shift  SS  skew 50.1 ps, insertion 307.8 ps, clock slew 45.1 ps   pass
   placement estimate            TT  skew 47.7 ps, insertion 246.7 ps, clock slew 43.0 ps   pass
                                 FF  skew 47.4 ps, insertion 214.7 ps, clock slew 43.4 ps   pass

The tree meets all three clock limits on the placement estimate. The routed figures are open: r06 added 41 ps of insertion from the estimate to the routing stage's extraction, most of it on the unrepeated trunk.

Global route (3b088c4)
----------------------

.. code-block:: text

   global route       no overflow after five rounds of 50 extra iterations; each round ended with
                      GRT-0273 "Disabled NDR (to reduce congestion)" on clk_core_trunk_1, _0, _8, _11 and _21
                      (the root's and the root repeater's nets, two branch repeaters' and a middle driver's)
     before repair    WNS -240.4 ps, TNS -9,371 ps, hold -13.3 ps
     repair_design    148 slew and 1 capacitance faults, 312 buffers
     repair_timing    51 setup endpoints, 527 hold buffers
     after repair     WNS +6.3 ps, TNS 0, hold +10.0 ps, TNS 0

A separate global route of the same tree database with ``-congestion_iterations 10`` took 36 seconds and ended with no overflow once the same nets had lost their rule, so the 27 minutes of the run went to rounds of iterations that could not clear an overflow local to those nets. The root's trunk runs 2 um below the macro row, and the nine middle drivers, the hub and the branch repeaters' first wires all start at one point at the middle of the die; their doubled spacing on M6 and M7 does not fit there. The next tree spreads the middle drivers and keeps the root's trunk off the macros' edge, or routes with fewer congestion iterations.

Detailed route (3b088c4)
------------------------

.. code-block:: text

   detailed route on 4 threads     violations after iterations 0 to 7: 21,888, 4,653, 4,054, 210, 12, 2, 2, 0
                                   route stage 83 minutes in all, global route's iterations included
   clock report, func, routing stage's SPEF (routed.spef), before the ECO
     SS   insertion 248.8 to 317.1 ps, skew 68.4 ps, macro pins 260.5 to 268.6 ps
          clock slew 87.7 ps at u_biq.g_entry[13].stored_line[11]/CLK, 66 pins over 60 ps     FAIL
     TT   insertion 194.4 to 253.1 ps, skew 58.7 ps, clock slew 85.7 ps, 50 pins over           FAIL
     FF   insertion 164.8 to 219.6 ps, skew 54.8 ps, clock slew 86.4 ps, 51 pins over           FAIL

Routed, the tree meets the insertion and skew limits at all three corners, with 33 ps and 12 ps to spare at SS. The trunk's slews are gone. The clock slew limit is missed at 66 flip-flop clock pins at SS, all on a few leaf nets (entries 13 and 21 of the back-invalidation queue, ``priority_mask``, bank 1's ``e5_tag_entry``), where the routed leaf wires read up to 48 ps over their 40 ps estimate. The leaves are signal nets that route among the data on M2 to M7; their sizing on the estimate does not bound their routed slew. Next: smaller or tighter leaf groups at the tree stage, and a leaf resize by slew in the ECO stage.

ECO, finishing and views (3b088c4)
----------------------------------

.. code-block:: text

   ECO (scripts/eco.tcl), routing stage's SPEF
     routed     worst setup -19.0 ps, worst hold -4.9 ps, 177 slew violations
     repaired   worst setup 0.0 ps, worst hold 0.0 ps, 7 slew violations; 107 nets routed again
     ECO detailed route 0 violations
   finish       checks, DEF, extraction (final.spef), GDS through KLayout        pass
   views        LEF abstract, netlist, SDC, Liberty SS, TT and FF one session each
   check_upper_metal.py   no shape on M8, M9, V7, V8 in the GDS, no such layer in the LEF   pass
   check_slvt.tcl         10,047 of 48,139 cells SLVT (20.9%), limit 32%                    pass
   clock report, func, final.spef
     SS   insertion 248.8 to 317.4 ps, skew 68.6 ps, clock slew 87.7 ps at 66 pins over 60   FAIL (slew)
     TT   insertion 194.4 to 253.3 ps, skew 58.9 ps, clock slew 85.6 ps at 50 pins           FAIL (slew)
     FF   insertion 164.8 to 219.7 ps, skew 54.9 ps, clock slew 86.4 ps at 51 pins           FAIL (slew)

The ECO's timing after its own rerouting was not re-extracted in the stage; sign-off's own extraction gives the final slacks.

Sign-off, partial (3b088c4)
---------------------------

``signoff run signoff/sf_slice.toml --only timing,layout,logic --out build/signoff-r07 -j 8`` on the final database, 7.5 minutes. Function, decks (DRC, LVS) and project checks were not run.

.. code-block:: text

   SIGNOFF FAIL: 17 passed; failed: clocks, electrical; not applicable: frozen, antenna
   slack        36 of 36 items   setup +27.2 ps, hold +3.5 ps, every mode and corner
   equiv, rtl, structure, crossings, size, placement, grid, macros, routing, parasitics,
   corners, sdc, constrained, exceptions                                   pass
   power        58.7 mW          ir   1.51% (10.5 mV), limit 3%          pass
   clocks       14 of 16 items   clock pin slew 80.8 ps at TT at u_biq.g_entry[13].stored_line[11]/CLK,
                                 41 of 8,662 pins over 60 ps, in func and in shift          fail
   electrical   7 of 13 items    slew 0.593 ns at SS at scan_en_middle1254/A, 3 pins over 0.32 ns,
                                 every mode and corner                                       fail

Both misses are on nets that the tree stage builds and that no later stage repairs: a few register leaves of the clock tree, whose routed wires exceed their estimate, and the net from the ``scan_en`` root to its middle buffers, which ``repair_design`` left with three slow pins. Setup, hold, IR drop and the logic checks pass on the current netlist.

