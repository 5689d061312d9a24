r02: BIQ_DEPTH 28 and the injection pattern in local flops
==========================================================

.. code-block:: text

   synthesis   41,143 cells, 17,098 um2 of which 11,236 um2 macros
   floorplan   die 228.37 x 153.12 um, core 224.05 x 149.34 um, utilization 52%
   placement   45,335 instances (41,371 cells, 3,956 taps, 8 macros), 54% utilization, SLVT 22.9% of cells
   repair      236 buffers for 109 slew and 13 capacitance faults, WNS -0.012 ns before repair_timing, +4.8 ps after

The injection paths left the top of the list. The worst path is now the probe selection of the 28-entry queue, from an entry's due bit through the oldest-first pick to the flit index register in ``sf_egress``:

.. code-block:: text

   Startpoint: u_biq.g_entry[14].stored_due[1]$_SDFF_PN0_
   Endpoint: u_egress.flit_index[2]$_DFF_P_
     ...  _45181_/Y (BUFx2_ASAP7_75t_SL)     592.98
     ...  _45216_/Y (AOI21x1_ASAP7_75t_R)    870.72
                                  902.21   data arrival time
                                    4.81   slack (MET)

Placement meets the 1.0 ns period with ideal clocks, within the 50 ps aim. The margin is thin for the clock tree, and the probe selection is the first candidate for RTL work if the tree's skew takes more than 5 ps from it. The instance count (45,335) is 4,665 short of the 50,000 estimate at the largest accepted depth; clock buffers and hold buffers will add to it.

Layout picture of this run: ``runs/placed.png`` (registers coloured by unit, other cells grey, M7 strap pairs brown).
