r09: leaf groups and scan_en twins in the ECO
=============================================

r08's routed database (identical to r07's) taken through a changed ECO stage, on 4 threads in the main build folder. The sources up to routing are those of 23db8c0. The ECO script of this run was not committed: 5741769 holds it with two further changes (the ``scan_en`` twins beside their buffer, and the second round).

Changes
-------

* A slow leaf's registers are cut at the median of the longer side of their bounding box until each group has at most 10 registers within 30 um of half-perimeter. The leaf keeps the group nearest to it; each other group gets a twin of the leaf, fed from the leaf's input net and placed at the group's centroid.
* The ``scan_en`` tree is traced from the port through its buffers, and a buffer whose routed load slew exceeds 250 ps with the case lifted is split the same way, into groups of at most 8 loads within 60 um. ``repair_design`` had left the net of ``wire1647`` at 0.62 ns in r08, since it judges nets on its own estimate.

Figures
-------

.. code-block:: text

   ECO, routing stage's SPEF
     routed     13 clock tree nets over 50 ps at SS; scan_en tree wire1647 624.6 ps
     edits      11 leaves split into 4 or 5 groups (7 to 9 registers kept on the leaf), 34 twins;
                clock_split759 to BUFx16f; wire1647 split into 4 groups, 3 twins at the groups
                repair_design 16 slew violations, 23 buffers, 3 resized; 66 hold buffers
     repaired   worst setup 0.0 ps, worst hold 0.0 ps, 4 slew violations (case held)
     245 nets routed again, ECO detailed route 0 violations, stage 1,306 s
   clock report, final.spef, func and shift
     SS   insertion 248.9 to 308.8 ps, skew 59.9 ps, macro pins 260.8 to 268.7 ps, clock slew 53.1 ps   pass
     TT   insertion 194.4 to 242.3 ps, skew 47.9 ps, clock slew 47.2 ps                               pass
     FF   insertion 207.4 ps, skew 42.5 ps, clock slew 45.8 ps                                         pass

``signoff run signoff/sf_slice.toml --only timing,layout,logic --out build/signoff-r09 -j 7``, 7.4 minutes:

.. code-block:: text

   SIGNOFF FAIL: 16 passed; failed: slack, clocks; open: electrical
   clocks       16 of 17   every clock pin within 60 ps; failed only on its stale pending row
   electrical   7 of 13    wire1647_twin3/A 0.342 ns, wire1647_twin2/A 0.336 ns at SS, 2 pins over 0.32 ns
   slack        34 of 36   hold -0.95 ps at FF in func and shift, u_bank0.e6_tag_lo[111]/QN to
                           u_bank0.e5_tag_entry[89]/SI; setup and every other hold item pass

The clock limits are met. The twins of ``wire1647``, placed at their groups, stretched the buffer's input net (11 middle buffers over 66 by 77 um) until the twins' own inputs read 0.34 ns. The hold miss is a scan path whose capture clock runs through ``clock_split278``, a net that gained three twins' inputs; the round repaired hold with a margin of 5 ps while it judged the changed nets on its estimate, and sign-off's extraction of the rerouted nets leaves the path 0.95 ps short. Next (r10): the ``scan_en`` twins stand beside their buffer, and the ECO takes a second round on its own extraction of the rerouted database.
