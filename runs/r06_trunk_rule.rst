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
