r20: placement repair on the legalized placement, and the main line routed at 937.5 ps
======================================================================================

r18 placed the main line at 937.5 ps and found that legalization cost about 18 ps that ``repair_timing`` never saw. Placement now repairs electrical faults, legalizes, and then repairs timing on the legalized placement to a 25 ps margin before a second legalization (commit 7350c4e). The tree's and global route's setup margins were raised to the largest losses measured over the next step in release 1.x, 20 ps and 35 ps (commit 2bba953). r20 is the main line with those two changes and nothing else for release 2.0: the outline was still derived from the netlist (228.096 um wide), and there were no spare cells, no SDC limits and no RTL change for timing. It ran in the main checkout for placement and in a clone of 2bba953 with a copy of that build from the tree stage on, at ``FLOW_THREADS`` 8 and ``BACKEND_THREADS`` 4.

.. code-block:: text

   place: before repair
   worst slack max -232.77
   place: legalized, before timing repair
   worst slack max -108.56
   place: after repair
   worst slack max 29.25

The same placement with repair before legalization read -12.9 ps (r18). The worst groups after repair were ``u_ingress`` to ``u_biq`` (+29.3 ps, 4 endpoints), ``u_ingress`` to ``u_ingress`` (+31.4 ps, 15), the ``prb_*`` inputs to ``u_egress`` (+32.0 ps) and ``u_regs`` to ``u_bank0`` (+48.6 ps), from ``make endpoint-classes ENDPOINTS=40``. SLVT was 21.1% of cells.

Through the stages
------------------

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at SS, 937.5 ps
     - r19 at 1.0 ns
     - r15 at 1.0 ns
   * - placement, after repair
     - +29.3 ps
     - +21.5 ps
     - +20.7 ps
   * - tree, before its repair
     - -104.5 ps
     - -42.0 ps
     - -92.0 ps
   * - tree, after its repair (margin 20 ps here, 10 ps in r15 and r19)
     - +23.0 ps
     - +13.6 ps
     - +10.3 ps
   * - global route, before its repair
     - -15.1 ps
     - +2.6 ps
     - -8.2 ps
   * - global route, after its repair (margin 35 ps here, 20 ps in r15 and r19)
     - +35.2 ps
     - +22.0 ps
     - +20.7 ps
   * - routed and extracted, before the ECO
     - +17.5 ps
     - +6.7 ps
     - -13.3 ps

Global route cost 38.1 ps after the tree's repair at 937.5 ps, more than the 18.5 ps of r15 and the 11.0 ps of r19 that set the tree's margin, so its own repair had 50 ps to win back. Detailed routing and extraction then cost 17.7 ps, within the 35 ps margin, and the routed database needed the ECO only for hold (-8.4 ps before it) and 58 slews on ``scan_en`` nets with the case analysis lifted.

The ECO's first detailed route stopped once with DRT-1231 on an untouched ``scan_en`` leaf net, as in r15, r16 and r19, and passed in its second attempt:

.. code-block:: text

   [ERROR DRT-1231] Pin u_ingress.g_bank\[1\].entry\[93\]$_DFF_P_/SE does not have access point
   eco: round 1, no access point on u_ingress.g_bank\[1\].entry\[93\]$_DFF_P_/SE, scan_en_leaf_net1145 rerouted in attempt 2
   eco: extracted after round 1: worst setup slack 17.3 ps, worst hold slack 5.3 ps, 0 slew and 0 capacitance violations

The ECO process was then stopped by the kernel's out-of-memory killer during its closing detailed route, while other builds shared the machine, so r20 has no final database, no GDS and no sign-off run. Its figures stand only as the losses from stage to stage at 937.5 ps.
