r10: second ECO round on the ECO's own extraction
=================================================

r08's routed database through the ECO of commit 5741769, in the main build folder on 4 threads, then ``make signoff SIGNOFF_FLAGS=--record`` there (the stages up to routing were up to date, so only the project checks and the whole ``signoff run`` ran).

Changes
-------

* The ``scan_en`` twins stand beside their buffer, so that the buffer's input net keeps its extent (r09 stretched it to 0.342 ns).
* After its detailed route, a round extracts the rerouted database, reads that SPEF, and measures again; a second round repairs what it finds.

ECO
---

.. code-block:: text

   round 1   as r09, with the scan_en twins beside wire1647; 245 nets routed again, 0 violations
   extracted after round 1   worst setup 0.0 ps, worst hold -1.2 ps, 0 slew violations;
                             clock_split565 53.1 ps, u_bank1.u_e3_gate.u_icg 50.0 ps
   round 2   clock_split565 to BUFx16f, hold repaired; 14 nets routed again, 0 violations
   extracted after round 2   worst setup 0.0 ps, worst hold 0.0 ps, 0 slew violations, scan_en free too

Checks
------

.. code-block:: text

   clock_report.tcl   SS  insertion 248.6 to 309.0 ps, skew 60.4 ps, macro pins 260.6 to 268.4 ps,
                          clock slew 50.0 ps                                                    pass
                      TT  insertion 242.6 ps, skew 48.5 ps, clock slew 45.0 ps                  pass
                      FF  insertion 207.7 ps, skew 43.0 ps, clock slew 44.5 ps                  pass
   scan_shift.py, reset_xcheck.py, check_slvt.tcl (10,081 of 48,221 cells, 20.9%),
   check_floorplan.tcl, check_upper_metal.py                                                    pass
   signoff      slack 36 of 36 (setup +24.9 ps, hold +4.3 ps), clocks and electrical pass (each failed only on its stale pending row),
                gatesim 24 of 24, ir, power, equiv, bench and the logic checks pass
                lvs     gds/wires: 6 wires, vias or pins of the database missing from the GDS
                routing Min_Area 13,980 on M2, 1,244 on M3, 1,411 on M4, 642 on M5, 89 on M6,
                        Corner_Spacing 154 on M2 to M5; "no wire has a patch"
                drc     V1.M2.EN.2 18,102, M2.S.6 21, M3.S.6 15, V1.S.3 2, and the gds/wires item

Diagnosis
---------

The sign-off command's note names the cause: no wire of the database has a patch. ``extract_parasitics`` orders the wires of the database that it reads and drops the router's patches; ``scripts/finish.tcl`` already extracts only after the DEF is written and never writes the database again, but the ECO's second round extracted in its own session and then wrote ``final.odb``, so the final database, its DEF and the GDS lost every patch. Timing, clocks and the electrical checks, which read the connectivity and the extraction, pass. Commit a8acf1c writes the rerouted database to a file of its own and extracts it in a separate session (``scripts/eco_extract.tcl``); r11 is that run.
