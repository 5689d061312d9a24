r19: the main line with release 1.1's function, built from its own RTL
=======================================================================

The main line holds the ``STATUS`` error bits in ``rtl/`` since commit cd77b4c, so its flow no longer rebuilds release 1.0 and applies an ECO, but synthesizes and builds a database of its own. r19 is the first such build through sign-off, at the main line's 1.0 ns. It ran in a clone of 8d8cfee with an empty build folder and an empty HOME, at ``FLOW_THREADS`` 8 and ``BACKEND_THREADS`` 4. ``make place`` ran there first (the 1.0 ns side of r18). The clone was then brought to e681543 and ``make signoff`` started. Synthesis ran again, because ``design.json`` had changed, and gave the same netlist, so the later stages kept their inputs. During routing the clone was brought to f15cd04. The commits between changed the testbench, the fault list, one report script and the documents, which no stage before the sign-off command reads, so every stage and check ran from the committed files of f15cd04. ``make signoff`` took 2 hours 1 minute.

.. code-block:: text

   synth: done in 90 s
   cts: done in 367 s
   route: done in 2390 s
   eco: done in 2647 s
   finish: done in 88 s
   SIGNOFF PASS sf_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every project check passed: the clock report in ``func`` and ``shift`` at SS, TT and FF, the scan shift of all eight chains (1,228, 1,227, 1,228, 1,227, 1,228, 1,227, 1,227 and 72 flip-flops), the four-state reset check of the RTL and the final netlist, the SLVT share, the floorplan check and the upper-metal check. The sign-off command's ``bench`` and ``gatesim`` ran the twelve runs of ``design.json``, five of them at 0.9375 ns, on the RTL and on both netlists, and ``faults`` caught all six faults.

Through the stages
------------------

Global routing needed three extra iterations and ended with no overflow. The detailed router ended with 0 violations. At the ECO's extraction the routed database read +6.7 ps of setup and -7.5 ps of hold, with one clock leaf (``clock_leaf741``, 19 flip-flops) at 51.8 ps over the ECO's 50 ps target. The ECO split that leaf, repaired hold and slew in two rounds, and routed 55 and then 3 nets again. Its first detailed route stopped once with DRT-1231 on ``u_biq.g_entry[19].stored_line[2]`` and passed in the second attempt, after that net was routed again, as in releases 1.0 and 1.1.

.. code-block:: text

   routed: worst setup slack 6.7 ps, worst hold slack -7.5 ps, 105 slew and 0 capacitance violations
   eco: round 1, no access point on u_biq.g_entry\[19\].stored_line\[2\]$_DFF_P_/D, u_biq.new_line\[2\] rerouted in attempt 2
   eco: extracted after round 2: worst setup slack 7.8 ps, worst hold slack 5.9 ps, 0 slew and 0 capacitance violations

Release 1.0's routed database read -13.3 ps of setup before its ECO (C5 in the design review). This build's read +6.7 ps, from a placement that differs only by the new logic of the ``STATUS`` bits, so the routed setup miss of release 1.0 is not a property of the flow alone.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - main line (r19)
     - release 1.1 (r16)
   * - setup, worst over both modes and three corners
     - +28.7 ps (``func`` SS, ``u_regs`` mask to ``u_bank0.victim_line[14]``)
     - +14.1 ps
   * - hold, worst
     - +5.1 ps (FF, ``u_bank1.e6_tag_hi[123]`` to the SRAM's ``wd_in[123]``)
     - +6.3 ps
   * - ``clk_core`` insertion delay, SS, TT, FF
     - 298.5, 236.5, 204.2 ps
     - 313.7, 248.7, 215.9 ps
   * - ``clk_core`` skew, SS, TT, FF
     - 46.5, 40.3, 38.3 ps
     - 66.7, 57.2, 55.7 ps
   * - clock slew, SS
     - 44.6 ps over 10,528 ``clk_core`` and 92 ``clk_cfg`` tree pins
     - 46.8 ps
   * - SLVT share
     - 20.8% (9,491 of 45,617 cells)
     - 22.8%
   * - static IR drop, VDD and VSS
     - 1.48%, 1.55%
     - 1.62%, 1.39%
   * - power at the workload
     - 59.0 mW
     - 59.2 mW
   * - standard cell area
     - 7,289.5 um2
     - 7,232.0 um2
   * - die
     - 228.096 x 153.12 um, 34,926 um2
     - 227.718 x 153.12 um, 34,868 um2
   * - utilization at the floorplan
     - 52.2%
     - 52.2%

The die is 0.378 um wider than release 1.x's, because the floorplan derives the core from the synthesized area at 52% utilization and the ``STATUS`` bits add to that area. It lies inside the locked die-area goal, but it is not release 1.x's outline, which release 2.0 must keep. This is listed open in the README.

``runs/signoff.csv`` was not written again. The record check compared this run with r16's figures of ``sf_slice`` and passed 18 of 18.

The layout picture of this database is ``runs/main_line.png``.
