r14: closure at the cause, clean checkout
=========================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout, with an empty build folder and an empty HOME, at FLOW_THREADS 8 and BACKEND_THREADS 4. The checkout was made at 75fd32f and moved forward to b9989ae during the tree stage and to 721bc72 during routing, before the ECO stage started. Those two commits changed only ``scripts/eco.tcl`` and the integration notes, so every stage ran from the files of 721bc72. Later commits change records and documents only.

Stages
------

.. code-block:: text

   synth 113 s, floorplan 8 s, power_grid 37 s, global_place 47 s, place 78 s, cts 478 s,
   route 3,000 s, eco 2,670 s (three sessions), finish 89 s, views 37 s

Tree stage
----------

.. code-block:: text

   cts: 7 clock gate clones
   cts: 8 middle drivers, 17 repeaters and hub, 1 on each branch wire
   scan_restitch: before, 5506 hops between leaves, 57232 ps of hold need, 93130 um of half perimeter
   scan_restitch: after, 691 hops between leaves, 3248 ps of hold need, 88311 um of half perimeter
   [INFO RSZ-0032] Inserted 2942 hold buffers.
   cts: scan_en tree, 378 buffers, worst slew 111.3 ps at SS

Routing
-------

Global route took one extra iteration, gave no GRT-0273 and ended with no overflow. Repair at global route took setup from -8.2 to +20.7 ps on the estimate. Detailed route ended with 0 violations. The stage took 3,000 s, against 5,021 s in r08.

.. code-block:: text

   routed: worst setup slack -13.3 ps, worst hold slack -12.7 ps, 144 slew and 0 capacitance violations
   routed: 2 clock tree nets over 50 ps at SS, 144 slew violations with scan_en free
   routed: clock_leaf612 (BUFx24_ASAP7_75t_SL) 50.0 ps
   routed: clock_leaf621 (BUFx24_ASAP7_75t_SL) 52.5 ps

Every tree pin meets the 60 ps limit before the ECO. The two leaves over the ECO's 50 ps target hold 19 flip-flops each and are among the nine that the tree stage could not bring under 28 ps at BUFx24. No ``scan_en`` net is among the slew violations.

ECO
---

The ECO split the two leaves and repaired slews, setup and hold. Its detailed route stopped twice with DRT-1231, each time on the SE pin of a ``u_biq`` flip-flop on a ``scan_en`` leaf net that the round had not touched. Each time the ECO recorded the net and started again in a new session, and the third session routed with 0 violations.

.. code-block:: text

   eco: round 1, no access point on u_biq.g_entry\[9\].stored_line\[30\]$_DFF_P_/SE, scan_en_leaf_net1231 rerouted in attempt 2
   eco: round 1, no access point on u_biq.g_entry\[3\].stored_line\[31\]$_DFF_P_/SE, scan_en_leaf_net1126 rerouted in attempt 3
   eco detailed route: round 1, 0 violations
   eco: extracted after round 1: worst setup slack 6.1 ps, worst hold slack 7.6 ps, 0 slew and 0 capacitance violations
   eco: extracted after round 1: 0 clock tree nets over 50 ps at SS, 0 slew violations with scan_en free

A third such stop would have ended the ECO, since it starts again at most twice. The cause in the router was not found.

Checks
------

.. code-block:: text

   clock_report.tcl, final.spef, func and shift
     SS   insertion 247.0 to 313.7 ps, skew 66.7 ps, macro pins 258.1 to 267.5 ps, clock slew 46.8 ps  pass
     TT   insertion 191.6 to 248.8 ps, skew 57.2 ps, clock slew 43.8 ps                              pass
     FF   insertion up to 215.9 ps, skew 55.7 ps, clock slew 43.6 ps                                 pass
   scan_shift.py        8 chains through the final netlist                  pass
   reset_xcheck.py      RTL and final netlist                               pass
   check_slvt.tcl       10,297 of 45,224 cells SLVT (22.8%)                 pass
   check_floorplan.tcl  utilization 52.2%, macros, pins, chains, feeds      pass
   check_upper_metal.py no M8, M9, V7, V8 in the GDS or the LEF abstract    pass
   hold_classes.tcl     2,996 hold buffers: 112 scan between leaves, 2,307 functional, 577 ports (218.4 um2)

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS sf_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   goals die_area_um2/min 34868 (at least 34770)
   goals die_area_um2/max 34868 (at most 34970)
   ir drop/VDD 1.6236 % (at most 3), 11.4 mV at clk_core_branch1048 (183.6, 133.11)
   electrical slew/func/SS 0 pins over; worst u_egress.flit_line[0]$_DFF_P_/D 0.3171 ns (at most 0.32)

``lock`` is not applicable in a clean checkout, which has no lock folder beside it. ``signoff lock`` in the working checkout passes.

Before and after
----------------

====================================  ================  ================
figure                                r12 (r11 flow)    r14
====================================  ================  ================
setup at sign-off                     +24.8 ps          +14.3 ps
hold at sign-off                      +4.4 ps           +6.3 ps
routed clock nets over 50 ps          13 (87.7 ps)      2 (52.5 ps)
ECO clock edits                       34 twins, 2 sizes 2 leaves split
route stage                           about 5,000 s     3,000 s
hold buffers, final                   5,888 (r11)       2,996
standard cells                        48,221            45,224
cell area                             7,455.4 um2       7,228.9 um2
power                                 58.8 mW           59.3 mW
IR drop, worst net                    1.51%             1.62%
``clk_core`` insertion, SS            307.9 ps          313.7 ps
``clk_core`` skew, SS                 59.5 ps           66.7 ps
SLVT share                            20.9%             22.8%
====================================  ================  ================

Setup at sign-off is lower than in r12 by 10.5 ps and still positive. The tree is about 6 ps later and its skew 7 ps wider. The cause was not analysed; the tree now has 513 leaves against 396, seven cloned gates and its trunk row 3.5 um lower. Power rose by 0.5 mW, with the clock's share going from 4.0 to 4.7 mW, while the hold buffers fell by half.
