r17: the testbench at a 937.5 ps core clock
===========================================

Release 2.0 runs ``clk_core`` at 1066.7 MHz (937.5 ps) and will be closed under release 1.1's testbench, so the bench was run at that period before it is locked. With release 1.1's sources and ``+period_ns=0.9375``, the ``ecc`` run failed in the same-edge checks of the ``STATUS`` error bits:

.. code-block:: text

   NOTE run ecc seed 8 slice_id 1 clk_core 0.938 ns clk_cfg 10.021 ns phase 1.658 ns
   NOTE cycle 218322: uncorrectable count kept by an ECC_COUNT clear from response offset -3 on: 0000000000011, so offset 8 is the same edge
   NOTE cycle 219934:     corrected count kept by an ECC_COUNT clear from response offset 5 on: 00011, so offset 8 is the same edge
   CHECK FAIL status_same_edge cycle 222372 time 208584533: STATUS reads 00000001, from 00000005, after a clear of bit 2 that met a counted uncorrectable error at the same clk_core edge

Cause
-----

The RTL was not at fault. ``aligned_write`` chose a falling ``clk_cfg`` edge at which to raise a register write and counted the ``clk_core`` edges from that falling edge. The register port samples ``cfg_req`` at the next rising ``clk_cfg`` edge, and the write takes effect a fixed number of ``clk_core`` edges after the first one that follows the rising edge. Between the two ``clk_cfg`` edges lie half a ``clk_cfg`` period (about 5.01 ns) and a phase of 0.15 to 0.85 of a core period, so the count of ``clk_core`` edges between them is:

.. list-table::
   :header-rows: 1

   * - core period
     - half ``clk_cfg`` period in core periods
     - edges between the falling and the rising edge
   * - 1.0 ns
     - 5.01
     - 5 at every phase that the bench accepted
   * - 0.9375 ns
     - 5.34
     - 5 or 6, by phase

At 1.0 ns the error was a constant, which the sweeps of the ``ECC_COUNT`` clears absorbed into their offset. At 0.9375 ns each aligned write could land one edge later than planned, so the two sweeps of one run disagreed (offsets 8 and 9) and single attempts were judged against the wrong edge. The bench also took ``period_ns`` as the clock's period, while the simulator rounded the half period to 469 ps at 1 ps resolution, and it treated a whole ratio of the periods as a special case in which any edge was accepted.

Fix
---

Commit e681543 predicts the effect edge from the rising ``clk_cfg`` edge, with both periods and the ``clk_cfg`` low phase measured from the clocks, chooses a rising edge 0.1 to 0.9 of a core period clear of the ``clk_core`` edges, and compares the prediction with the ``clk_core`` edge count seen at that rising edge. An attempt whose count differs is repeated and not judged, and three such attempts fail the run. A ``clk_cfg`` period within 2 ps of a whole number of core periods is moved 4 ps, because the phase would otherwise never move clear of a core edge. The bench runs at 1 fs resolution, so that 0.9375 ns is exact.

Delays that stood for a number of ``clk_core`` cycles now count edges: each core reset spans its number of rising edges, the register write of the core reset rounds waits ten edges, both resets together hold ``rst_core_n`` for eight edges, and the watchdog counts 400,000 edges. A core reset of 8 cycles at 0.9375 ns had been held for 7.5 ns while the clock ran at 0.938 ns, so a reset asserted within 4 ps after an edge spanned seven edges. No run was seen to fail from it. ``tb/reset_xcheck_tb.sv`` takes the core period from ``design.json``.

A review of e681543 (rows T2 to T6 of the design review) found that its core resets, which started between ``clk_core`` edges, spanned eight edges but could be low for only 7.1 cycles, and that no run cleared ``ECC_LAST`` at the edge of a recorded error. In commit 7dbf370 a core reset starts and ends at the same fraction of a cycle after a ``clk_core`` edge, and the bench fails one that is low for less than its cycles. The ``ecc`` run also clears ``ECC_LAST`` with an uncorrectable error one edge after, at and one edge before the clear's edge, and expects the record to stay in the first two:

.. code-block:: text

   NOTE cycle 219379: ECC_LAST clear, uncorrectable error at response offset 4: ECC_LAST 8003d5d7
   NOTE cycle 219667: ECC_LAST clear, uncorrectable error at response offset 3: ECC_LAST 8003d5d7
   NOTE cycle 219967: ECC_LAST clear, uncorrectable error at response offset 2: ECC_LAST 00000000

Runs
----

Each run below is one simulation of the Verilator bench outside the sign-off command, with ``+period_ns`` as given. Seeds 8 and 13 to 31 were used for ``ecc`` and seeds 101 to 103 for the other eleven tests.

.. list-table::
   :header-rows: 1

   * - runs
     - before the fix (release 1.1's bench, 1 ps)
     - after the fix (e681543, 1 fs)
     - after the review (7dbf370, 1 fs)
   * - ``ecc`` at 0.9375 ns, 20 seeds
     - 9 pass, 11 fail (seeds 8, 13, 18, 20 and 30 in ``status_same_edge``, seeds 15, 19, 25, 26 and 29 in ``status_clear``)
     - 20 pass
     - 20 pass
   * - ``ecc`` at 1.0 ns, 20 seeds
     - 20 pass
     - 20 pass
     - 20 pass
   * - the other eleven tests at 0.9375 ns, 3 seeds each
     - 33 pass
     - 33 pass
     - 33 pass
   * - the other eleven tests at 1.0 ns, 3 seeds each
     - not run
     - 33 pass
     - 33 pass
   * - same-edge offsets found by the two ``ECC_COUNT`` sweeps of each ``ecc`` run
     - 8 in all 40 sweeps at 1.0 ns; at 0.9375 ns 8 in 33 and 9 in 7
     - 3 in all 80 sweeps at both periods
     - 3 in all 80 sweeps, and the ``ECC_LAST`` record kept at offsets 4 and 3 and cleared at 2 in all 40 runs

The offset fell from 8 to 3 because it now counts from the rising edge, about five core cycles later.

The bench list in ``design.json`` keeps the command's limit of twelve runs. Five run at 0.9375 ns (``biq_full``, ``regs``, ``resets``, ``reset_cfg_xfer`` and ``ecc`` seed 13) and seven at 1.0 ns (``ecc`` seed 8 among them). ``smoke`` left the list to make room for the second ``ecc`` run, and stays in the bench.

``signoff run signoff/sf_slice.toml --only lock,design,bench,coverage,mutants,faults`` on e681543 passed with faults 4 of 4, and on the sources of 7dbf370:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 138 s
   PASS  coverage     3 of 3 items passed, 138 s
   PASS  mutants      2 of 2 items passed, 312 s
   PASS  faults       6 of 6 items passed, 157 s

Coverage is 100% of lines and branches, and the mutants are caught 30 of 30 over the design and 18 of 20 in the control logic, as in release 1.1. The two survivors are those of release 1.1 (95 and 98). The faults are the two faulty copies of ``sf_regs`` that release 1.1's review used, now ``tests/cases/status_clear_wins.patch`` and ``tests/cases/status_saturated_ignored.patch``, and ``tests/cases/last_clear_wins.patch`` from the review of T3. Each is caught by the ``ecc`` run at 1.0 ns (seed 8) and at 0.9375 ns (seed 13):

.. code-block:: text

   status_clear_wins_937ps: caught by bench:run/test=ecc,seed=13,period_ns=0.9375: BENCH FAIL 2 checks failed, first status_same_edge
   status_saturated_ignored_1000ps: caught by bench:run/test=ecc,seed=8: BENCH FAIL 3 checks failed, first status_saturated_count

The reviewer's copies in which both the ``ECC_COUNT`` and the ``STATUS`` clears win (T4), and in which the write-back clears the armed bit over a same-edge ``ERR_INJECT`` write (T5), still pass. Both are listed open. Not run here: gate-level simulation at 0.9375 ns, which the sign-off command runs with ``design.json``'s list on the synthesized and final netlists.
