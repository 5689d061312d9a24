Runs
====

Each row is one run of the flow on the committed sources of its commit. Timing is at the SS corner in ``func`` with scan cells, clock gates, 5% derates and 30 ps uncertainty; before the clock tree the clocks are ideal. Hold is not repaired before the clock tree, so it is given only from the tree on. Overflow is global routing overflow and DRC the detailed router's count.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - placed instances
   * - `r01 <r01_first_placement.rst>`_
     - 2613faa
     - placement
     - +11.3
     - 0
     - not run
     - not run
     - not run
     - 5,643 (synthesis, ``BIQ_DEPTH`` 24)
     - 43,970
   * - `r02 <r02_queue_depth.rst>`_
     - 5e79ab9
     - placement
     - +4.8
     - 0
     - not run
     - not run
     - not run
     - 5,862 (synthesis, ``BIQ_DEPTH`` 28)
     - 45,335
   * - `r03 <r03_lowest_entry_pick.rst>`_
     - 28ce40b
     - placement
     - +0.5
     - 0
     - not run
     - not run
     - not run
     - 5,838 (synthesis, ``BIQ_DEPTH`` 28)
     - 45,153
   * - `r04 <r04_busy_stages.rst>`_
     - 6d14057
     - placement
     - +20.7
     - 0
     - not run
     - not run
     - not run
     - 5,764 (synthesis, ``BIQ_DEPTH`` 28)
     - 44,557
   * - `r05 <r05_clock_tree_first.rst>`_
     - r02's database
     - detailed route, stopped at iteration 18
     - +1.7 (global route)
     - 0
     - +4.7 (global route)
     - none reported
     - 107 to 233 after iterations 10 to 17
     - r02
     - r02 and the tree's buffers
   * - `r06 <r06_trunk_rule.rst>`_
     - r02's database
     - ECO after detailed route
     - -30.2 routed, 0.0 after ECO (before rerouting)
     - -134
     - -16.9 routed, 0.0 after ECO (before rerouting)
     - none
     - 0 (route and ECO)
     - r02
     - r02 and the tree's buffers
   * - `r07 <r07_repeated_trunk.rst>`_
     - 68c51fe, 3b088c4
     - GDS and views after the ECO
     - -19.0 routed, 0.0 after ECO (before rerouting)
     - 0 after ECO
     - -4.9 routed, 0.0 after ECO (before rerouting)
     - none
     - 0
     - 18,668 (placed, with the tree)
     - 51,267
   * - `r08 <r08_clean_signoff.rst>`_
     - 23db8c0, clean checkout
     - whole sign-off run (``make signoff``)
     - -19.0 routed, +26.3 at sign-off
     - 0 at sign-off
     - -4.9 routed, +2.8 at sign-off
     - none
     - 0 (route and ECO)
     - 7,444.9 (sign-off, standard cells)
     - 48,175 standard cells, 3,944 taps, 8 SRAMs
   * - `r09 <r09_leaf_groups.rst>`_
     - r08's routed database; its ECO script was not committed (5741769 less the second round, scan twins at their groups)
     - partial sign-off (timing, layout, logic)
     - routed as r08, setup passes at sign-off
     - 0
     - -0.95 at sign-off (FF)
     - none
     - 0
     - r08 and 37 twins, 89 repair buffers
     - r08 and the ECO's cells
   * - `r10 <r10_second_round.rst>`_
     - 5741769 (r08's routed database)
     - whole sign-off run in the build folder (``make signoff``)
     - +24.9 at sign-off
     - 0
     - +4.3 at sign-off
     - none
     - 0 at the ECO; sign-off: patches lost, Min_Area and V1.M2.EN.2 markers
     - 7,455.3 (sign-off, standard cells)
     - 48,221 standard cells, 3,944 taps, 8 SRAMs
   * - `r11 <r11_patches_kept.rst>`_
     - bd29459 (ECO of a8acf1c on r08's routed database)
     - whole sign-off run, SIGNOFF PASS
     - +24.9 at sign-off
     - 0
     - +4.3 at sign-off
     - none
     - 0 (ECO rounds and sign-off)
     - 7,455.3 (sign-off, standard cells)
     - 48,221 standard cells, 3,944 taps, 8 SRAMs
   * - `r12 <r12_locked_outline.rst>`_
     - 531cce2, clean checkout
     - whole sign-off run (``make signoff``), SIGNOFF PASS
     - -19.2 routed, +24.8 at sign-off
     - 0 at sign-off
     - -4.9 routed, +4.4 at sign-off
     - none
     - 0 (route and ECO)
     - 7,455.4 (sign-off, standard cells)
     - 48,285 standard cells placed
   * - `r13 <r13_tree_at_its_stage.rst>`_
     - 5bbc7c8 from r11's placed database, ECO of b9989ae
     - tree to sign-off in a scratch folder
     - -21.8 routed, +22.6 at sign-off
     - 0 at sign-off
     - -5.7 routed, +4.5 at sign-off
     - none (1 to 3 extra iterations, rule kept)
     - 541 after the ECO
     - 7,262.6 (sign-off, standard cells)
     - 45,623 standard cells
   * - `r14 <r14_closure_clean.rst>`_
     - 721bc72, clean checkout
     - whole sign-off run (``make signoff``), SIGNOFF PASS
     - -13.3 routed, +14.3 at sign-off
     - 0 at sign-off
     - -12.7 routed, +6.3 at sign-off
     - none (1 extra iteration, rule kept)
     - 0 (route and ECO)
     - 7,228.9 (sign-off, standard cells)
     - 45,288 standard cells placed
   * - `r15 <r15_release.rst>`_
     - cb645d7, clean checkout, release 1.0
     - ``make signoff``, ``make handoff``, ``signoff run --release``, SIGNOFF PASS; r14's database rebuilt exactly
     - -13.3 routed, +14.3 at sign-off
     - 0 at sign-off
     - -12.7 routed, +6.3 at sign-off
     - none (1 extra iteration, rule kept)
     - 0 (route and ECO)
     - 7,228.9 (sign-off, standard cells)
     - 45,288 standard cells placed
   * - `r16 <r16_release_1_1.rst>`_
     - dd53dcf, clean checkout, release 1.1
     - release 1.0 rebuilt exactly, functional ECO, ``make signoff`` of both configurations, ``make handoff``, ``signoff run --release``
     - +14.3 at sign-off (1.0 and 1.1)
     - 0 at sign-off
     - +6.3 at sign-off (1.0 and 1.1)
     - none
     - 0 (route, both ECOs)
     - 7,232.0 (sign-off, standard cells, 1.1)
     - 45,313 standard cells placed (1.1)
   * - `r17 <r17_bench_at_937ps.rst>`_
     - e681543
     - testbench at 0.9375 and 1.0 ns before and after the alignment fix, bench, coverage, mutants and faults
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `r18 <r18_placement_at_937ps.rst>`_
     - 8d8cfee, clean checkout, ``CORE_PERIOD_PS=937.5``
     - placement, measurement of the main line at 937.5 ps (1.0 ns beside it: +21.5, 0)
     - -12.9
     - -43.8
     - not run
     - not run
     - not run
     - 5,821.7 (synthesis, standard cells)
     - 44,907
   * - `r19 <r19_main_line.rst>`_
     - f15cd04, clone with an empty build folder (stages from 8d8cfee and e681543 unchanged)
     - main line with release 1.1's function, ``make signoff``, SIGNOFF PASS
     - +6.7 routed, +28.7 at sign-off
     - 0 at sign-off
     - -7.5 routed, +5.1 at sign-off
     - none (3 extra iterations)
     - 0 (route and ECO)
     - 7,289.5 (sign-off, standard cells)
     - 45,681 placed cells (sign-off's count)
   * - `r20 <r20_flow_at_937ps.rst>`_
     - 2bba953, main checkout for placement, clone from the tree stage on
     - main line at 937.5 ps with repair on the legalized placement and the new margins, to the ECO's extraction (stopped there by the out-of-memory killer)
     - +29.3 placed, +17.5 routed, +17.3 after the ECO's repair
     - 0
     - -8.4 routed, +5.3 after the ECO's repair
     - none
     - 0 (route)
     - 6,721.8 (placement, standard cells)
     - 40,957 placed cells
   * - `r21 <r21_release_2_0.rst>`_
     - 866e9c0, clean checkout, empty build folder and HOME
     - release 2.0 at 937.5 ps, ``make signoff``, ``make handoff`` and ``--release``, SIGNOFF PASS
     - +54.6 placed, +7.5 routed, +20.8 at sign-off
     - 0 at sign-off
     - -1.8 routed, +2.4 at sign-off
     - none (1 extra iteration)
     - 0 (trunk, route and ECO)
     - 7,689.3 (sign-off, standard cells with the spares)
     - 48,777 placed cells (sign-off's count)
   * - `r22 <r22_release_2_1.rst>`_
     - 111ca34 for the stages through the ECO, e52af55 for the V1 step, finishing and checks; clone with an empty build folder and HOME
     - release 2.1 at 937.5 ps, ``make signoff``, ``make handoff`` and ``--release``, SIGNOFF PASS
     - +48.9 placed, +12.9 routed, +28.5 at sign-off
     - 0 at sign-off
     - +0.4 routed, +3.8 at sign-off
     - none
     - 0 (trunk, route, ECO and V1 step)
     - 7,792.3 (sign-off, standard cells with the spares)
     - 49,725 placed cells (sign-off's count)
   * - `r23 <r23_clean_build_2_1.rst>`_
     - 55fb26a (stage inputs as e52af55), clone with an empty build folder and HOME
     - release 2.1 rebuilt in one run, ``make signoff``, ``make handoff`` and ``--release``, SIGNOFF PASS, final database identical to r22's
     - +48.9 placed, +12.9 routed, +28.5 at sign-off
     - 0 at sign-off
     - +0.4 routed, +3.8 at sign-off
     - none
     - 0 (trunk, route, ECO and V1 step)
     - 7,792.3 (sign-off, standard cells with the spares)
     - 49,725 placed cells (sign-off's count)
