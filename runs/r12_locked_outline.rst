r12: clean checkout with the outline goal
=========================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 531cce2 (the r11 flow with the limits file that adds the die area goal and the SRAM power), with an empty build folder and an empty HOME, at FLOW_THREADS 8 and BACKEND_THREADS 4. Every stage ran from the committed files. The make process was stopped twice by a command aimed at another run, once during routing and once during the ECO, while the OpenROAD session of the stage went on to its end. Make was started again each time in the same folder and went on from the database that the session had written, so no stage ran twice and none was skipped.

Stages
------

.. code-block:: text

   synth 139 s, floorplan 12 s, power_grid 54 s, global_place 103 s, place 101 s, cts 518 s,
   route about 84 min to the end of its session, eco about 42 min, finish 89 s, views 38 s

The routed database reads within a fraction of a picosecond of r08's (worst setup -19.2 ps against -19.0 at the ECO's extraction, 13 clock tree nets over 50 ps), and the ECO took the same decisions as in r11: eleven leaves cut into 34 twins, two split buffers upsized, ``wire1647`` of the ``scan_en`` tree cut in four, and ``u_bank1.u_e3_gate.u_icg`` left at 50.0 ps.

Checks
------

.. code-block:: text

   clock_report.tcl, final.spef, func and shift
     SS   insertion 248.5 to 307.9 ps, skew 59.5 ps, clock slew 50.0 ps   pass
     TT   insertion 194.1 to 241.2 ps, skew 47.1 ps, clock slew 45.0 ps   pass
     FF   insertion 164.6 to 206.1 ps, skew 41.5 ps, clock slew 44.5 ps   pass
   scan_shift.py        8 chains through the final netlist                  pass
   reset_xcheck.py      RTL and final netlist                               pass
   check_slvt.tcl       10,083 of 48,221 cells SLVT (20.9%)                 pass
   check_floorplan.tcl  utilization 52.2%, macros, pins, chains, feeds      pass
   check_upper_metal.py no M8, M9, V7, V8 in the GDS or the LEF abstract    pass

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS sf_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  goals        4 of 4 items passed
   figures: die_area_um2=34868 setup_slack_ns=0.02477 hold_slack_ns=0.004444 power_mw=58.753
            ir_drop_pct=1.506 clock_slew_ps=43.3 cell_area_um2=7455.4

The die area goal (34,770 to 34,970 um2) reads 34,868 um2. This run stands as the clean-checkout pass of the r11 flow. Its ``runs/signoff.csv`` was not committed, because the closing run of the changed flow follows it.
