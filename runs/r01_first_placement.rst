r01: first placement at BIQ_DEPTH 24
====================================

The first complete RTL was synthesized by ORFS at 1.0 ns (WC corner, LVT first, ``-noabc``, no adder map) and taken through the floorplan, power grid, scan swap, global placement with stitching, and placement with repair.

.. code-block:: text

   synthesis   39,859 cells, 16,879 um2 of which 11,236 um2 macros, 8,330 flip-flops, 131 clock gates
   floorplan   die 226.91 x 153.12 um, core 222.59 x 148.53 um, utilization 52.1%
   placement   43,970 instances (40,024 cells, 3,938 taps, 8 macros), utilization 54%
   repair      WNS -25.0 ps on 7 endpoints before repair_timing, +11.3 ps after

The worst paths all ran from the error-injection fields in ``sf_regs`` to the write registers of both banks:

.. code-block:: text

   11.3  u_regs.inject_bit_a[4] -> u_bank0.e6_tag_hi[59]
   12.9  u_regs.inject_bit_b[*] -> u_bank1.e6_tag_*
   38.4  u_egress.rx_valid      -> u_biq.reserve_ok
   39.8  u_biq.g_entry[8].stored_due[2] -> u_egress.flit_index[4]

The bit positions were decoded in the E5 to E6 stage and fanned out through buffer chains to every entry bit of both banks, from the register block at the south middle to the channels under the macro row. The stages that the plan expected to be longest had room: E3 to E4 had 193 ps and E4 to E5 187 ps of slack.

Each entry of the back-invalidation queue cost about 172 cells (two syntheses at 24 and 28 entries), so no depth from 16 to 28 reaches 50,000 placed instances, and 28 comes nearest.

Fix for r02: the bank decodes the injection fields into 47 local flops per bank a cycle ahead (``inject_flip``, ``inject_tag_way``, ``inject_presence_way``), and ``sf_regs`` holds the armed bit back for the cycle after a write of the fields; ``BIQ_DEPTH`` is set to 28.
