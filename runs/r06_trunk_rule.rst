r06: trunk rule on M6 and M7 only, first clean route
=====================================================

The database of r05 (r02's placement) was taken through the tree, routing and ECO stages again, on 4 threads, with the trunk's non-default rule limited to M6 and M7 (``create_ndr -width {M1:M5 *1 M6:M7 *2} -spacing {M1:M5 *1 M6:M7 *2}``) and fillers of every threshold flavor. The tree script was otherwise that of r05.

.. code-block:: text

   clock tree, SS, placement estimate (report_clock_latency)
     before repair   rise  min 153.51 ps  u_regs.high_water[3]/CLK   max 292.87 ps  u_ingress.queue_line[319]/CLK
                           skew 139.35 ps
     after repair    rise  skew 142.98 ps, fall skew 154.48 ps
   tree stage        WNS +9.7 ps, hold +1.3 ps, 53,718 instances, 18,875 um2 (56%)

   global route      no overflow after 20 extra iterations
     before repair   WNS -310.3 ps, TNS -12,340 ps, hold -48.9 ps (1,371 endpoints, mostly SI)
     repair_design   165 slew and 2 capacitance faults, 317 buffers
     repair_timing   118 setup endpoints (+6.0 ps), 2,063 hold buffers
     after repair    WNS +6.0 ps, hold -22.8 ps after legalization

   detailed route on 4 threads, 47 minutes
     violations after iterations 0 to 7: 24,011, 5,366, 4,663, 269, 12, 1, 1, 0

   ECO (scripts/eco.tcl), routing stage's own extraction
     routed     worst setup -30.2 ps, worst hold -16.9 ps, 8,925 slew violations
     repaired   13 slew faults (20 buffers), 10 setup endpoints, 469 hold buffers
                1,009 nets routed again, 0 violations after 25 minutes

The rule's change removed the rectangle-only markers, and detailed routing converged in eight iterations. Three faults remain for the next run on the current netlist. The skew of 143 ps given above mixes the corners as in r05 (see r07); one corner a session it was 73.0 ps at SS, and the clock slew on the trunk, up to 198 ps, was the limit missed. Of the 8,925 slew violations, 8,803 are the pins of ``scan_en``, one unbuffered net from the port to every SE pin: the stages read the SDC in ``func``, where ``scan_en`` is held at 0 by case analysis, and ``repair_design`` leaves constant nets alone. The ECO's SPEF read gave ``STA-1652`` for pins such as ``clock_leaf660:160``: each tree buffer and its output net have the same name, so the reader takes the net's internal nodes for pins of the buffer, and the clock nets lose part of their parasitics. No GDS or views were made from this database, since its RTL is older than the current one.

Sign-off on r06's database
--------------------------

The database was finished (``scripts/finish.tcl``, ``scripts/stream_gds.py``), its views written (``scripts/views.tcl``, one session for each of SS, TT and FF) and ``scripts/check_upper_metal.py`` run on the GDS and the abstract, all of which passed, in a work tree whose RTL was that of 5e79ab9 (r02). ``signoff run --only layout,decks,timing,logic`` then ran on it, and ``--only layout,timing,logic`` on a copy whose 750 tree nets that shared a buffer's name had been renamed, since Yosys stopped on the written netlist there (a cell with the name of a wire). Figures of the renamed copy, except DRC and LVS:

.. code-block:: text

   size          38,515 logic cells                                   pass
   equiv, rtl    6 of 6, 7 of 7 (34 of 27,330 points by random cycles) pass
   crossings     7 of 7                                               pass
   structure     prb_tx_data[48:33] constant, cfg_wdata[31:17] unread fail, not listed; listed since
   power         59.4 mW at TT (macros 42.8, clock 4.05, leakage 1.19) pass
   ir            VDD 2.00% (14.0 mV), VSS 1.94% (13.6 mV), limit 3%    pass
   placement, grid, macros, routing                                   pass
   lvs           7 of 7 (first database)                              pass
   drc           21 M6.W.3 and 2 M7.W.3 on the trunk nets, in 74 of 368 windows  fail
   setup         func SS +14.8, TT +176.8, FF +231.3 ps; shift SS +33.0 ps       pass
   hold          SS -22.4 ps (scan_in[6] to u_biq.chosen[8]/SI), TT -12.0, FF -9.0 ps (31 endpoints)  fail
   clocks        clock pin slew 81.5 ps at TT at 32 pins under clock_leaf339 (limit 60); skew 78 ps  fail
   electrical    8,838 slew faults, nearly all on scan_en (346.5 ps, limit 320); the tie cell's net 2.84 ns;
                 59 ports on logic without a buffer                                fail

The trunk's double width is an even multiple of the minimum, which the deck forbids (M6.W.3, M7.W.3) and the LEF's width table does not offer; the rule keeps the double spacing at the minimum width from 3b088c4. Hold was repaired by the ECO on the routing stage's SPEF, whose clock nets had lost parasitics to the name clash. Port buffers and split tie cells are added at the tree stage from 3b088c4; ``scan_en`` has its tree from 68c51fe.
