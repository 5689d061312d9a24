r23: release 2.1 from an empty build folder
===========================================

r22 built release 2.1's stages in a checkout of 111ca34 and moved that checkout forward for the V1 step, the finishing stages and the checks, so no single run from an empty build folder had made the signed-off database. r23 is that run. It is a clone of 55fb26a with an empty build folder and an empty HOME, at ``FLOW_THREADS`` 8, running ``make signoff SIGNOFF_FLAGS=--record``, ``make handoff`` and ``signoff run signoff/sf_slice_8533.toml --release``. The commits from e52af55 to 55fb26a change documents, records, pictures and the bench's job count, and no input of any stage.

Result
------

.. code-block:: text

   SIGNOFF PASS sf_slice_8533: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   check_abstract: build/handoff/sf_slice.lef agrees with the database
   check_model: SS: every group within 2.0 ps of the flat timing
   check_model: TT: every group within 2.0 ps of the flat timing
   check_model: FF: every group within 2.0 ps of the flat timing
   SIGNOFF PASS sf_slice_8533: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The first line is ``make signoff``'s and the last the release check's, which passed the record of 18 figures. Every project check in ``make signoff`` passed, and the hand-off's manifest names release 2.1, commit 55fb26a and a clean tree. The stage logs repeat r22's lines: detailed route from 26,379 to 0 violations with 23 of the 26 trunk nets unchanged, the ECO's one round with 16 nets routed again and 0 violations, and the V1 step's one net (``clock_local_net2057``) routed again. The synthesized netlist and the placed, tree, routed and final databases have the same SHA-256 as r22's (``final.odb`` 799ea6d2595daf42). The two GDS files differ in 1,200 bytes, and ``strmcmp`` finds no difference in their layout.

Of the sign-off command's 94 figures, 92 equal r22's. The mutants figure is 100% against r22's 96.7%, because this run set mutant 14 (``arrival_ordered`` through ``~arrival_reject``) aside by rule without proof and drew another, where r22's run kept it and it survived. r23's release check kept it too, and it survived there (29 of 30). The other is the RTL simulation time (11.9 s against 11.6 s).

Times
-----

.. list-table::
   :header-rows: 1

   * - stage
     - r23 (s)
     - r22 (s)
   * - synthesis
     - 147
     - 108
   * - placement
     - 190
     - 132
   * - tree
     - 534
     - 452
   * - trunk route
     - 689
     - 552
   * - detailed route
     - 4,010
     - 3,537
   * - routing ECO
     - 1,138
     - 1,905
   * - V1 step
     - 1,124
     - 1,107

The whole ``make signoff`` took 2 h 51 min. r23's first stages ran beside the end of a CI run and trial builds of the bench, its detailed route beside a ``make bench`` at three jobs, and r22's ECO beside other runs, so the times differ where the databases do not.
