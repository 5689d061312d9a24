r15: release 1.0
================

``make signoff SIGNOFF_FLAGS=--record`` and then ``make handoff`` from a clean checkout of commit cb645d7, with an empty build folder and an empty HOME, at FLOW_THREADS 8 and BACKEND_THREADS 4. The checkout stood beside the lock folder, so ``lock`` was judged. ``signoff run signoff/sf_slice.toml --release --out build/signoff-release`` ran next on the same build. The checkout was not moved during the run.

The run rebuilt r14's database exactly. ``placed.odb``, ``cts.odb``, ``routed.odb`` and ``final.odb`` have the SHA-256 of r14's, the GDS equals r14's in KLayout's layout comparison (its bytes differ only in time stamps), and the hand-off files differ from those built on r14's database only in the date lines of the SPEF and the SDC. Every figure below therefore equals r14's (``runs/r14_closure_clean.rst``).

Stages
------

.. code-block:: text

   synth 117 s, floorplan 8 s, power_grid 44 s, global_place 57 s, place 76 s, cts 474 s,
   route 2,630 s, eco 2,327 s (three sessions), finish 84 s, views 31 s and the three timing models
   side by side in about 3.5 minutes; make signoff 122.6 minutes in all, make handoff 1 minute after it

The ECO stopped twice with DRT-1231 on the same two pins as in r14, and the third session routed with 0 violations.

.. code-block:: text

   eco: round 1, no access point on u_biq.g_entry\[9\].stored_line\[30\]$_DFF_P_/SE, scan_en_leaf_net1231 rerouted in attempt 2
   eco: round 1, no access point on u_biq.g_entry\[3\].stored_line\[31\]$_DFF_P_/SE, scan_en_leaf_net1126 rerouted in attempt 3
   eco: extracted after round 1: worst setup slack 6.1 ps, worst hold slack 7.6 ps, 0 slew and 0 capacitance violations

Sign-off
--------

.. code-block:: text

   make signoff
     SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     clock_report: pass func SS, TT, FF; pass shift SS, TT, FF
     scan_shift, reset_xcheck, slvt, check-floorplan, upper-metal: pass
   signoff run --release
     SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

In the release run ``record`` compared the 18 figures with ``runs/signoff.csv`` and passed. No check was open, so the release bars held nothing. Not applicable: ``frozen`` (no ECO configuration), ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no committed view), ``levels`` (no hardened sub-block) and ``faults`` (no ``[[fault]]`` is listed). ``runs/signoff.csv`` written by the run equals the committed one.

Hand-off
--------

.. code-block:: text

   check_abstract: pass 354 signal pins as placed, 105 on the south M5, 117 on the west M4, 132 on the east M4
   check_abstract: pass VDD on its 36 M7 straps
   check_abstract: build/handoff/sf_slice.lef agrees with the database
   check_model: pass hn_rsp_ hold: model 128.98 ps, flat 127.85 ps, 1.13 ps apart
   check_model: every group within 2.0 ps of the flat timing
   MANIFEST: commit cb645d730ba8e3897c0b0c52428c3148d3dec9d9, tree clean

At cb645d7 the model check compares the SS models only. Commit 664b9af extends it to TT and FF. Run from a checkout of 664b9af on the release build, every port group is within 2 ps at all three corners, with the largest differences 1.13 ps at SS, 0.71 ps at TT and 0.55 ps at FF. ``make test-check-model`` and ``make test-check-abstract`` were run on r14's hand-off set, whose models and abstract equal these, and each check failed on its bad input.

Continuous integration
----------------------

A clone of aa61b5e with no lock folder beside it and an empty HOME passed ``bash .ci/run`` (``make ci``) in 13 min 38 s: 10 passed, 0 failed, ``lock`` not applicable. Commits from cb645d7 to aa61b5e change the layout picture's scripts and the documents only.
