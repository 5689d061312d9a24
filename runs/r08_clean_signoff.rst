r08: first whole sign-off run from a clean checkout
===================================================

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 23db8c0 with an empty home folder: every stage from the committed files, the project's own checks and the whole ``signoff run signoff/sf_slice.toml`` on 6 jobs. Up to the routed database the run repeats r07 exactly (the tree stage's log is identical line for line), so the change it tests is the ECO of 23db8c0: leaf buffers whose routed load slew exceeds 50 ps at SS get one twin that takes the far half of their registers, other slow tree buffers are upsized, and ``repair_design`` runs with the case analysis on ``scan_en`` lifted.

Stages
------

.. code-block:: text

   synth 132 s, floorplan 9 s, power_grid 43 s, global_place 49 s, place 83 s, cts 377 s,
   route 5,021 s (detailed route 0 violations), eco 1,309 s, finish 95 s, stream_gds 7 s, views 32 s
   ECO, routing stage's SPEF
     routed     worst setup -19.0 ps, worst hold -4.9 ps, 177 slew violations with scan_en free
                13 clock tree nets over 50 ps at SS, worst clock_leaf495 87.7 ps
     edits      11 leaves split (13 to 18 registers on each twin), clock_split759 to BUFx16f,
                repair_design 17 slew violations, 23 buffers, 3 resized; 52 hold buffers
     repaired   worst setup 0.0 ps, worst hold 0.0 ps, 7 slew violations (case held)
     189 nets routed again, ECO detailed route 0 violations

Project checks
--------------

.. code-block:: text

   clock_report.tcl, final.spef   SS  insertion 317.0 ps, skew 68.2 ps, macro pins 260.6 to 268.7 ps
                                  TT  insertion 252.6 ps, skew 58.2 ps
                                  FF  insertion 218.7 ps, skew 53.9 ps
                                  clock slew 73.7 ps at SS at u_biq.g_entry[13].stored_line[19]/CLK,
                                  7 pins over 60 ps, all on clock_leaf_net495               FAIL
   scan_shift.py                  8 chains (7 x 1,227 or 1,228 and 72 flip-flops), 100 bits each   PASS
   reset_xcheck.py                RTL and final netlist, every control output known after reset     PASS
   check_slvt.tcl                 10,058 of 48,175 cells SLVT (20.9%), limit 32%                    PASS
   check_floorplan.tcl            utilization 52.2%, macros, pins, chains, feed points, layers      PASS
   check_upper_metal.py           no M8, M9, V7, V8 in the GDS or the LEF abstract                  PASS

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL sf_slice (not signed off): 24 passed; failed: drc, record; open: clocks, electrical;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults
   slack        36 of 36   setup +26.3 ps, hold +2.8 ps over every mode and corner
   gatesim      24 of 24   the bench's runs on the final netlist from random and all-ones starts
   ir           2 of 2     VDD 1.42% (9.95 mV), VSS 1.51% (10.5 mV) at the 72 feed points of each net
   power        4 of 4     58.7 mW
   lvs          7 of 7     the GDS's metal and vias traced to the cells' pins (the kit has no LVS deck)
   drc          3 of 4     no judged marker on 74 of the die's 368 windows; failed only because the
                           pending row sf_slice:drc no longer fails
   record       0 of 1     runs/signoff.csv written (16 figures); failed only on its pending row
   clocks       14 of 16   68.1 ps at TT at u_biq.g_entry[13].stored_line[19]/CLK, 4 of 8,662 pins over 60
   electrical   7 of 13    scan_en_middle1254/A 0.593 ns at SS against 0.32 ns, 3 pins, every mode and corner

The split removed all but one of the slow leaves: on clock_leaf_net495 the 15 registers that the leaf kept still spread over 17 by 22 um around it, its wire routed on M2 to M6 reads 3.4 kOhm and 13.6 fF, and the far pins read 60 to 74 ps at SS. The ``scan_en`` miss did not move: ``repair_design`` judges each net on its own estimate, on which the net of ``wire1647`` (7 middle buffers over 51 by 95 um) is under its limit, while routed it reads 0.62 ns with the case lifted. Both are taken up in r09.
