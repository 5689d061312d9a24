r04: busy-set compares of E2 and E4 only
========================================

The mutant runs left survivors in the conflict tracker's busy terms for E3 and E5, and no bench stimulus could reach them. The ingress decides only in the cycle before one of its bank's read edges, and in that cycle the requests read at the two previous read edges sit in E2 and E4, while E3 and E5 are always empty. The bank now reports only those two stages, and each queue entry and the arrival compare against two sets instead of four. Bench, coverage and mutants passed at commit 6d14057 before this run.

.. code-block:: text

   synthesis   40,379 cells, 17,000 um2 (5,764 um2 of cells)
   floorplan   die 227.72 x 153.12 um, core 223.40 x 148.80 um
   placement   44,557 instances (40,605 cells, 3,944 taps, 8 macros), SLVT 23.1%
   repair      WNS -53.3 ps on 2 endpoints before repair_timing, +20.7 ps after, 4 cells resized

     20.7  u_bank1.victim_valid -> u_biq.g_entry[18].stored_due[4]
     27.2  u_ingress.arrival_data[6] -> u_biq.used[3]
     35.5  u_ingress.arrival_data[6] -> u_biq.used[1]

The comparators removed 582 synthesized cells (40,379 against 40,961 in r03), so the instance count moves further from the 50,000 estimate. Placed timing meets 1.0 ns with ideal clocks, with 20.7 ps left after repair, and the probe-selection path that led r02 and r03 is repaired before the others.
