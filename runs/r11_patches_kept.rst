r11: ECO extraction in a session of its own
===========================================

The ECO of commit a8acf1c on r08's routed database, in a clone of bd29459 whose build folder began as a copy of the main build's stages up to routing (their inputs are unchanged since 23db8c0, and the make stamps, which follow content, found them up to date), then ``make signoff SIGNOFF_FLAGS=--record`` there: the project's checks and the whole ``signoff run``.

ECO
---

The ECO took the same decisions as in r10, since the separate session's extraction read the same wires:

.. code-block:: text

   round 1   11 leaves cut into 4 or 5 groups (34 twins), clock_split759 to BUFx16f,
             wire1647 cut into 4 groups (3 twins beside it), 23 slew and 66 hold buffers;
             245 nets routed again, 0 violations
   extracted after round 1   setup 0.0 ps, hold -1.2 ps, 0 slew violations; clock_split565 53.1 ps
   round 2   clock_split565 to BUFx16f, hold repaired; 14 nets routed again, 0 violations
   extracted after round 2   setup 0.0 ps, hold 0.0 ps, 0 slew violations, scan_en free too

Checks
------

.. code-block:: text

   clock_report.tcl, final.spef, func and shift
     SS   insertion 248.6 to 309.0 ps, skew 60.4 ps, macro pins 260.6 to 268.4 ps, clock slew 50.0 ps  pass
     TT   insertion 194.2 to 242.6 ps, skew 48.5 ps, macro pins 202.4 to 208.4 ps, clock slew 45.0 ps  pass
     FF   insertion 164.6 to 207.7 ps, skew 43.0 ps, macro pins 170.8 to 175.8 ps, clock slew 44.5 ps  pass
   scan_shift.py        8 chains, 100 bits each through the final netlist                   pass
   reset_xcheck.py      RTL and final netlist                                                pass
   check_slvt.tcl       10,081 of 48,221 cells SLVT (20.9%)                                  pass
   check_floorplan.tcl  utilization 52.2%, macros, pins, chains, feed points, layers         pass
   check_upper_metal.py no M8, M9, V7, V8 in the GDS or the LEF abstract                     pass

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS sf_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   slack        36 of 36   setup +24.9 ps, hold +4.3 ps over every mode and corner
   clocks       16 of 16   electrical 13 of 13   routing 6 of 6   lvs 7 of 7
   drc          3 of 3     no judged marker on 74 of the die's 368 windows (the command's sample)
   ir           2 of 2     VDD 1.42% (9.95 mV)     power 58.8 mW
   gatesim      24 of 24   bench 16 of 16, coverage 3 of 3, mutants 2 of 2
   figures      cell area 7,455.3 um2, wire length 453,310 um (runs/signoff.csv)

With the patches kept, lvs, routing and drc pass, and the clock, electrical and timing results of r10 stand. ``make signoff`` exited 0.
