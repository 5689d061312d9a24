r03: log-depth lowest-entry pick in the queue
=============================================

r02's worst path ended in the probe selection of ``sf_biq``, whose oldest-first grant and free-entry pick were written as ``x & (~x + 1)``. Both were rewritten as a prefix OR of log depth (``lowest``), and the design was synthesized and placed again from a clean checkout of commit 28ce40b.

.. code-block:: text

   synthesis   40,961 cells, 17,074 um2 (5,838 um2 of cells)
   placement   45,153 instances (41,189 cells, 3,956 taps, 8 macros), SLVT 22.2%
   repair      WNS -66.7 ps on 16 endpoints before repair_timing, +0.5 ps after, 13 cells resized

   Iter | Removed | Resized | Inserted | ... |    WNS   |  Viol  |  Worst
      0*|       0 |       0 |        0 | ... |  -66.659 |     16 | u_egress.flit_index\[1\]$_DFF_P_/D
  final |       0 |      13 |        0 | ... |    1.041 |      0 | u_egress.flit_index\[0\]$_DFF_P_/D

The change did not improve the path. Before repair it read 66.7 ps short against 12 ps in r02, which is within the spread that placement alone gives, and the flit index is still the first endpoint. The pick is now log-depth in the RTL, so the remaining length is the 28-way grant encode and the entry multiplexer ahead of ``flit_index``. After repair the design meets 1.0 ns with ideal clocks, as in r02. Repair stops at zero slack, so the margin left for the clock tree is not set by the placement stage; the tree's own repair must absorb its skew.

The other near-critical groups after repair:

.. code-block:: text

     0.5  u_ingress.arrival_data[8] -> u_biq.used[2]
     1.7  u_bank1.e4_valid          -> u_ingress.issue_sectors[4]
    28.4  u_biq.g_entry[6].stored_due[0] -> u_egress.flit_index[1]
