Specification of sf_slice
=========================

Design
------

``sf_slice`` is one of eight snoop filter slices of the coherent fabric, each placed beside its home node and serving the lines that the address interleave gives it. The slice records which of six agents may hold each 32-byte sector of 4,096 lines of 128 bytes. It answers each lookup with the per-agent presence of the touched sectors, so that the home node probes only the agents that may hold them, and it back-invalidates a line that it must drop while agents still hold it. The ports, the request and response formats, the registers and the rules that the home node, the agents and the probe network must follow are given in the interface specification. This document gives the implementation.

The slice is built on ASAP7 with the reduced seven-layer stack (M1 to M7) and hardened flat as a single level. This document specifies release 2.0, the slice of the SoC's faster grade. Its core runs on ``clk_core`` at 1066.7 MHz (937.5 ps), the CK of LPDDR5X-8533 on which that grade's fabric runs, and the register port on ``clk_cfg`` at 100 MHz, asynchronous to ``clk_core``. Release 1.x ran ``clk_core`` at 1.0 GHz, and release 2.0 takes its slot. The die (227.72 x 153.12 um), the pins and their sides, the macro places, the bump sites and the power grid are those of release 1.x, so the chip floorplan can take either release. Release 2.0 is built through the whole flow from the RTL of the main line, which has release 1.1's function (the ``STATUS`` error bits). Scan shift at 100 MHz, the uncertainty, the derates, the corners and every other target of release 1.x are unchanged.

=============================  ===============================  ====================================================================
quantity                       value                            derivation
=============================  ===============================  ====================================================================
lines tracked                  4,096                            2 banks x 256 sets x 8 ways
sectors per line               4                                128-byte line, 32-byte sector
presence bits per line         24                               6 agents x 4 sectors
line address inside the slice  33 bits                          bank (1), set (8) and tag (24)
SRAM macros                    8 ``fakeram_256x128``            4 per bank, 256 rows of 128 bits, one row per set
throughput                     one lookup per cycle             two banks, each taking a lookup every second cycle
latency without contention     6 or 7 cycles                    limit 8
back-invalidation queue        28 entries (``BIQ_DEPTH``)       accepted range 16 to 28, see `Back-invalidation queue sizing`_
=============================  ===============================  ====================================================================

Storage
-------

Each bank holds its 256 sets in four macros. A row is one set. ``tag_lo`` holds the tag entries of ways 0 to 3 and ``tag_hi`` those of ways 4 to 7, and ``pres_lo`` and ``pres_hi`` hold the presence entries in the same way. Way ``w`` occupies entry slot ``k = w mod 4`` of its macro, at row bits ``31*k`` upwards for a tag entry and ``30*k`` upwards for a presence entry.

========  ==============================  ======================  ===========  ================================
entry     data bits                       check bits              entry width  use of a 128-bit row
========  ==============================  ======================  ===========  ================================
tag       23:0 tag, 24 valid              30:25, SEC-DED (31,25)  31           4 x 31 = 124, bits 127:124 spare
presence  23:0 presence, bit ``4*a + s``  29:24, SEC-DED (30,24)  30           4 x 30 = 120, bits 127:120 spare
========  ==============================  ======================  ===========  ================================

Spare bits are written as zero and ignored on read.

Both codes are Hsiao codes. Every bit of an entry has a six-bit column of the parity-check matrix. Check bit ``i`` has the column with only bit ``i`` set. The data bits take odd-weight columns from the following list, data bit ``j`` taking entry ``j`` (counted from 0):

* the 20 columns of weight three in increasing value (7, 11, 13, 14, 19, 21, 22, 25, 26, 28, 35, 37, 38, 41, 42, 44, 49, 50, 52, 56)
* then the columns of weight five in increasing value (31, 47, 55, 59, 61)

The tag code uses all 25 columns and the presence code the first 24. Check bit ``i`` is the parity of the data bits whose column has bit ``i`` set. The syndrome is the stored check bits XOR the check bits recomputed from the stored data. A zero syndrome means no error. A syndrome equal to the column of a bit of the entry names that bit as the single error, and it is corrected. Any other syndrome, including all nonzero even-weight ones, is an uncorrectable error. The syndrome recorded in ``ECC_LAST`` is this six-bit value.

The arrays are not cleared by reset. After the core reset ends, an initialization engine writes all 256 rows of all four macros of each bank in parallel with invalid entries (256 write cycles). Because the codes are linear, an all-zero entry has all-zero check bits, and an initialization row is all zero. A valid entry always has at least one presence bit set, because the update that clears its last bit also clears its valid bit.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - ingress
     - ``sf_ingress``
     - registers requests, checks their fields, passes each one to its bank's issue register or queues it (eight entries per bank), issues the oldest eligible request of a bank in its read slot and owns the slot toggle
   * - conflict tracker
     - ``sf_conflict``
     - holds a request whose set is between read and write-back in its bank, or whose line is in the back-invalidation queue, and keeps requests to one set in arrival order
   * - bank pipeline (two)
     - ``sf_bank``
     - reads all eight ways, corrects them, compares tags, returns presence, chooses the victim, merges the update and writes the row back, and runs the initialization engine
   * - back-invalidation queue
     - ``sf_biq``
     - ``BIQ_DEPTH`` victims waiting for acknowledgments, entry reservation, the pick of the lowest free entry and of the next probe, and the address match for the conflict tracker
   * - egress
     - ``sf_egress``
     - response selector, probe transmitter with its credit counter, acknowledgment receiver with its field check and credit return
   * - control
     - ``sf_regs``, ``sf_cfg_port``
     - registers in the ``clk_core`` domain, and the ``clk_cfg`` side of the register port with its handshake crossing
   * - ECC
     - ``sf_secded_tag_enc``, ``sf_secded_tag_dec``, ``sf_secded_pres_enc``, ``sf_secded_pres_dec``
     - encoders and decoders of both entry types
   * - wrappers
     - ``sf_sram``, ``sf_clock_gate``, ``sf_sync``
     - the SRAM macro with its enables held low while ``scan_en`` is high, the ``ICGx*`` clock gate with its test enable, and the two-flop synchronizer

Bank pipeline
-------------

Edge E0 is the rising edge of ``clk_core`` at which the home node transfers the request. Bank 0 reads on even edges and writes on odd edges, and bank 1 does the opposite. The parity comes from a slot register in ``sf_ingress`` that toggles every cycle and is cleared by the core reset.

====  =========================================================================================================
edge  action
====  =========================================================================================================
E0    request enters the ingress register with its field check
E1    conflict check, and the bank's issue register is loaded from the ingress register or the bank queue
E2    the bank's four macros sample the read address (bank read slot)
E3    512 raw bits are captured beside the macros
E4    entries corrected, eight tag compares with the valid bits give the hit way
E5    victim choice, write decision, response, victim and the corrected row with its hit and fill one-hot registered
E6    row merged and encoded, with error injection, into the write register, and the home node samples the response
E7    the four macros sample the write (bank write slot, opposite in parity to its reads)
====  =========================================================================================================

A request whose bank is in its write slot at E2 waits one edge. The latency from acceptance to response without contention is therefore 6 or 7 cycles, against the limit of 8. A stage added before write-back would cost one cycle of that margin and widen the window in which a set is busy. The response leaves the bank's response register through a two-way selector to the west pins. The two banks load their response registers on edges of opposite parity. They cannot answer in the same cycle, and the selector needs no arbitration.

A row is written back after a lookup that changed it or found a correctable error in it. A lookup that changes nothing leaves its write slot unused. A row with an uncorrectable error is left as it is, and the response is untracked. A rejected request passes through the pipeline of its bank, changes nothing and only produces its response. The victim choice and the outcome of each request are given in the interface specification.

The row is merged in the E5 to E6 stage together with the encoding, and not in the E4 to E5 stage as first planned. The E4 to E5 stage carries the victim choice, the write decision and the response. The latency and the slots are the same as in the plan.

The error injection pattern is prepared a cycle ahead. Each bank decodes the fields of ``ERR_INJECT`` into local flip-flops (a 31-bit flip pattern and an eight-bit way select for each array), and ``sf_regs`` holds the armed bit back for the cycle after a write of ``ERR_INJECT``, so that an injection is armed only once its pattern is in place. In run r01 the fields fanned out from the register block to every entry bit of both banks' write registers and set the worst placed paths. A bank reports an injected write-back to ``sf_regs`` a cycle after the write-back used the fields, and the report clears the armed bit. A report in the cycle after a write of ``ERR_INJECT`` belongs to the previous setting and leaves the new one armed. The high-water mark of ``BIQ_LEVEL`` is stored an edge after the occupancy rises above it, so a read returns the occupancy as the mark in that cycle.

Hazards and ordering
--------------------

**Issue.** A request that the conflict tracker finds eligible goes from the ingress register straight to its bank's issue register when no queued request of that bank is eligible. Otherwise it enters the bank queue, and the bank issues the oldest eligible queued request in each of its read slots.

**Same set.** A set is busy from its read at E2 until its write at E7, so the next read of that set is at E8 at the earliest, which is the bank's next read slot after the write. The conflict tracker holds a later request to a busy set in the bank queue and lets requests to other sets of that bank pass it. The issue register of a bank is loaded only at the edge before one of its read edges R, so the decision is taken in the cycle before that edge. In that cycle the only requests of the bank that have read and not yet written are those read at R - 2 and R - 4, held in the E2 and E4 registers, and the request read at R - 6 writes at R - 1. A candidate whose set matches neither may be loaded, whether it arrived on an even or an odd edge. Requests to one set, eviction notices included, leave the queue in arrival order. This order also holds behind a request that is held because its line is in the back-invalidation queue.

**Victims.** A victim with sharers enters the back-invalidation queue at E5, two edges before the write-back removes it from the arrays at E7. A later lookup of that line therefore finds it in the arrays or in the queue, because the same-set rule holds it until E8. A request whose line matches a queued victim is held until that entry retires and is then performed as a miss.

A request whose set matches a queued victim always goes through the bank queue, even when its line differs. The decision to pass the queue is taken on the set alone, because the exact 33-bit match is too deep for that path. Such a request is answered within 8 cycles when nothing else holds it.

**Queue space.** A lookup is issued at E1 only with a queue entry reserved for it. The reservation is released at E5 when no victim with sharers results. Eviction notices need no entry and pass lookups to other sets that wait for one. They can still wait behind lookups on the request channel, and the queue's progress does not depend on them.

**Progress.** Acknowledgments are always accepted, because the network sends them only against credits and the queue takes one acknowledgment in every cycle. An entry retires when its last acknowledgment is taken, and the queue drains as long as agents acknowledge. The agents acknowledge every probe and wait for nothing that depends on the slice.

**Invariant.** An agent that holds a sector, or has a fill of it on the way, has its presence bit set, or has an acknowledgment outstanding for that line in the back-invalidation queue, or has an invalidation from the home node outstanding for that sector.

The slice alone cannot keep the invariant or the progress. It relies on the rules that the interface specification gives the home node, the agents and the network:

=======================  ========================================================================================================  =======
rule                     what it protects                                                                                          finding
=======================  ========================================================================================================  =======
acknowledge every probe  progress of the queue                                                                                     R1
fill in flight           the invariant, because a fill landing after the acknowledgment would install an untracked line            R1
read held in the slice   progress, because the held read can only complete after the entry retires                                 R16
modified data first      data, because the entry may retire and a held read proceed only after the home node owns the data         R17, R22
eviction before read     the invariant, because a notice overtaken by the same agent's read would clear the bit that the read set  R18
point-to-point order     the invariant and data, which the message model checks with channels that keep this order
fabric reset             the invariant across a core reset, which clears every entry                                               R8
credits after reset      probe credits returned while the slice's reset is still applied would be lost                             R9
response room            the response channel, which has no ready signal
=======================  ========================================================================================================  =======

Back-invalidation queue sizing
------------------------------

``BIQ_DEPTH`` is 28, the default of ``rtl/sf_slice.sv``. It is the parameter that moves the area most, and it was to be set within the accepted range of 16 to 28 to bring the placed design nearest the estimate of 50,000 instances. An entry holds a 33-bit line address, 24 presence bits and six outstanding-acknowledgment bits, and carries a 33-bit comparator for the conflict tracker and its share of the probe selector. The plan estimated 200 to 300 instances per entry. Two syntheses of the r01 design, at 24 and 28 entries, measured about 172 cells per entry. The rows of r02 and r03 also include the banks' local injection flip-flops, which r01 lacks.

=====  =================  ================  ===
depth  synthesized cells  placed instances  run
=====  =================  ================  ===
24     39,859             43,970            r01
28     41,143             45,335            r02
28     40,961             45,153            r03
=====  =================  ================  ===

No depth from 16 to 28 reaches 50,000 placed instances, and 28 comes nearest. The corrected estimate is about 45,000 placed instances before the clock tree and the hold buffers are added. Run r03 differs from r02 only by the log-depth pick in ``sf_biq``.

The depth also sets the probe round trip at which the slice keeps one lookup per cycle. Under address-uniform traffic with uniform 24-bit tags, almost no lookup hits after the warm-up, and every miss falls in a full set. Each miss then queues a victim with one sharer. The queue takes one entry per cycle, and the link carries one probe and one acknowledgment per cycle. An entry is held from its reservation to its release after the last acknowledgment. It is reserved when the lookup is loaded into the issue register at the edge before the read, which is E1 for a lookup that arrives in the read slot's phase and E2 for one that waits a cycle, so the time to the queue is the same in both phases:

* four cycles from the issue register to E5, where the victim is queued
* up to four cycles for the probe's way out (selection and the transmit register) and the acknowledgment's way in (receive register, match and release), which the egress must not exceed
* the probe round trip, from the probe flit leaving the slice to its acknowledgment flit arriving

At one new entry per cycle, the depth must cover the entry's whole lifetime, so ``BIQ_DEPTH >= round trip + 8``. With 28 entries the probe round trip at full rate is at most 20 cycles.

The acknowledgment credits bound the acknowledgment rate in the same way. With ``C`` credits and a credit loop of ``T`` cycles, as the interface specification defines it, at most ``C/T`` acknowledgments arrive per cycle, so one per cycle over an eight-cycle loop needs eight credits. The receiver keeps no buffer storage. The queue takes one acknowledgment in every cycle, so the receiver grants eight credits after initialization and returns each one in the cycle after its acknowledgment arrives. This one-cycle turnaround is counted in the credit loop of 8 cycles. The full-rate condition of the interface specification (round trip at most ``BIQ_DEPTH - 8``, credit loop at most 8 cycles) follows from these two bounds. A longer round trip lowers the rate in proportion and does not stop the slice.

An entry's outstanding-acknowledgment bit for an agent is set when the probe is chosen, an edge before the egress launches the flit, or, for a probe sent straight from the victim register, at the victim's load, which is also the launch edge. The queue keeps the probe of the cycle and the probe launched at the last edge in registers and leaves their agents out of the acknowledgment match, so that an acknowledgment sampled at or before the launch edge is dropped, as the interface specification requires. The mask comes from registers and adds no stage to either way.

Clocks and resets
-----------------

The slice has two clock domains. ``clk_core`` clocks everything but the ``clk_cfg`` side of the register port. The register port crosses as a four-phase handshake. The request level and the acknowledgment level each pass through a two-flop ``sf_sync`` in the receiving domain. The access fields and the read data are held stable in registers of the sending domain while their level is high and cross without synchronizers. The port side loads its field register only when a new access starts with both levels low, and ``rst_cfg_n`` does not clear it. The core therefore reads no field while it changes (R12).

Both resets are active low, asynchronous at the pins, synchronized in their own domain by ``sf_sync`` and applied synchronously, because no ASAP7 scan flip-flop has an asynchronous reset. Every clock gate's enable includes the synchronized reset, so that the clearing edge reaches gated registers (R11). Both clocks must run while their reset is asserted.

The minimum lengths of the interface specification are derived from the synchronizer and the clearing edge. After the pin falls, the synchronizer presents the reset within three edges (two stages, and one more when the first stage resolves late), and one edge with the synchronized reset asserted clears every register. A reset is therefore complete after four edges of its clock, except for each bank's write register. That register and its four clock gates take ``write_clear``, a copy of the synchronized reset registered beside the macros, so they clear one edge later, because the reset's fan-out from the synchronizer at the west edge to the 496 flip-flops of both write registers did not fit the period. The write flag itself is cleared by the reset, and initialization writes only after the reset ends, so a synchronized reset of two cycles or more clears the write register before the first initialization write. ``rst_core_n`` is held for 8 ``clk_core`` cycles, which covers the five edges with room. ``rst_cfg_n`` is held for 4 ``clk_cfg`` cycles, which covers the same four edges with the late resolution included. The register handshake does not lengthen the core reset, because ``core_ack_level`` stays low from the clearing edge through the 256 cycles of initialization, far longer than the two ``clk_cfg`` cycles that the port side needs to see it low.

The core reset does not clear the read data register of ``sf_regs``. The port side can still capture an acknowledgment that the reset cuts short, and a read cut short in this way returns the value read. A register access in flight when the core reset starts is performed either before the reset, when a write is then cleared by it, or after initialization, as the Order table of the interface specification gives (R21).

Modes, scan and clock gating
----------------------------

=========  ============  ===========  ===========
mode       ``clk_core``  ``clk_cfg``  ``scan_en``
=========  ============  ===========  ===========
``func``   937.5 ps      10 ns        0
``shift``  10 ns         10 ns        1
=========  ============  ===========  ===========

Every flip-flop is a mux-D scan flip-flop, swapped in as ``SDFHx1``, and timing repair may size a few up to ``SDFHx2`` (10 in r14). Its output inverts, and a chain with an odd number of flip-flops returns its input inverted. There are eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. Chains 0 to 6 hold the ``clk_core`` flip-flops and chain 7 the ``clk_cfg`` flip-flops, so no chain crosses clocks and no lock-up latch is needed. No chain ends on the first stage of a synchronizer. Flip-flops are swapped to scan cells after synthesis and stitched by location after placement. In shift mode the SRAM enables are held low by ``sf_sram`` and the clock gates are opened by their test enable.

Clock gating uses ``sf_clock_gate`` on every register group with a common enable: pipeline stages, queue entries, bank queues, the acknowledgment register and the registers. The enable of each gate is the group's load condition or the synchronized reset (R11). The fanout of a gate is limited by the clock slew limit at the slow corner (R15, R20), derived in `Clock tree`_.

Timing
------

====================  ======================================================================
item                  value
====================  ======================================================================
``clk_core`` period   937.5 ps in ``func`` (1066.7 MHz), 10 ns in ``shift``
``clk_cfg`` period    10 ns
uncertainty           30 ps setup, 8 ps hold
derate                5% early and late on cells and nets, 10% on the typical-only SRAM view
corners               SS 0.63 V 100 C for setup and hold, FF for hold, TT for power and IR
SRAM clock to output  218 ps typical, 240 ps with the derate
clock slew            60 ps at every clock-tree pin at the SS corner
====================  ======================================================================

Setup is closed at the SS corner with scan cells, clock gates, OCV and uncertainty in. The SRAM has a typical-only Liberty view, and figures for paths that start or end at a macro are estimates.

========  =======================================================================  ===============================  ======================
stage     path                                                                     plan estimate at SS              slack at r01, 1.0 ns
========  =======================================================================  ===============================  ======================
E1 to E2  issue register to the macro address pins, up to about 200 um for bank 1  short, repeated wire             not reported
E2 to E3  macro read (240 ps) to the capture registers in the channel              about 700 ps left for capture    not reported
E3 to E4  SEC-DED correction of eight entries and eight 24-bit tag compares        about 610 ps                     193 ps
E4 to E5  presence select, fewest-sharers victim choice, write decision, response  600 to 800 ps, merge included    187 ps
E5 to E6  merge, encoding and error injection into the write register              short without the merge          11.3 ps
E6 to E7  write register to the macro data pins                                    short                            not reported
========  =======================================================================  ===============================  ======================

The plan expected E3 to E4 and E4 to E5 to bind. At placement in r01 each had about 190 ps of slack at 1.0 ns, and the worst paths lay in the control logic. The E5 to E6 figure of r01 is the error injection path that was then moved a cycle ahead (see `Bank pipeline`_). The placement runs of release 1.0 give the following slack at the SS corner in ``func`` with ideal clocks and a 1.0 ns period. TNS was 0 after repair in each.

===  =================  ================  ===================================================================
run  WNS before repair  WNS after repair  worst endpoint
===  =================  ================  ===================================================================
r01  -25.0 ps           +11.3 ps          bank write registers, from the error injection fields of ``sf_regs``
r02  -12 ps             +4.8 ps           ``sf_egress.flit_index``, from the probe selection of the 28-entry queue
r03  -66.7 ps           +0.5 ps           ``sf_egress.flit_index``, from the probe selection
===  =================  ================  ===================================================================

In r03 the paths that end within a few picoseconds of zero after repair are the probe selection into ``sf_egress.flit_index``, the arrival bypass into ``sf_biq.used`` and the bank's busy state into the issue registers of ``sf_ingress``. Repair then stopped at zero slack and left no margin for the clock tree.

At 937.5 ps every path between ``clk_core`` registers has 62.5 ps less. Run r18 placed the main line at that period with the repair order of release 1.x, timing repair before legalization. The repair read +5.4 ps on its own estimate, and after legalization the design read -12.9 ps on four endpoints of ``u_bank0.ecc_syndrome``, so legalization cost about 18 ps that the repair never saw. Placement now repairs timing on the legalized placement, to the margin of `Setup repair margins`_. Run r20 (commit 2bba953, ``make place``) gives these figures at SS in ``func`` with ideal clocks:

=====================================================  ==========  ===========
placement step                                         WNS         TNS
=====================================================  ==========  ===========
after global placement, before repair                  -232.8 ps   -5,513 ps
after ``repair_design`` and legalization               -108.6 ps   -2,537 ps
after timing repair and the second legalization        +29.3 ps    0
=====================================================  ==========  ===========

The worst groups of endpoints, by the units of their start and end, are the following. A blank means that the group was not among the worst at that step.

===================================  =============  ===================================
from, to                             before repair  after repair
===================================  =============  ===================================
``u_reset_sync``, ``u_bank0``        -232.8 ps
``u_ingress``, ``u_ingress``         -108.3 ps      +31.4 ps (15 endpoints)
``u_ingress``, ``u_biq``             -99.6 ps       +29.3 ps (4 endpoints)
``u_bank0``, ``u_bank0``             -68.1 ps       +53.9 ps
``u_reset_sync``, ``u_bank1``        -54.1 ps
``u_bank1``, ``u_biq``               -38.0 ps
``u_egress``, ``prb_*`` outputs      -28.8 ps
``u_ingress``, ``u_conflict``        -24.9 ps
``prb_*`` inputs, ``u_egress``                      +32.0 ps
``u_regs``, ``u_bank0``                             +48.6 ps
===================================  =============  ===================================

Before repair the worst path is the unbuffered fan-out of the synchronized core reset into the banks, which ``repair_design`` buffers. After repair the tightest paths start at the ingress register (``u_ingress.arrival_data``) and end in the valid bits of the bank queues and in the back-invalidation queue's count of used entries (``u_biq.used``).

The paths that repair had to rebuild at 937.5 ps were then changed in the RTL, each against the report that called for it. No change moves a stage of the lookup, adds a cycle or widens the conflict window, and the queue's cycle budget is unchanged (`Back-invalidation queue sizing`_). The slacks are those of the legalized placement before timing repair, in each commit's own build.

===========  ============================================================================  ======================  ==================================================================================================
commit       path                                                                          slack before, after     change
===========  ============================================================================  ======================  ==================================================================================================
5d8ed86      ``u_ingress.arrival_data`` into the bank queues' valid bits and ``u_biq``      -108.6 ps, none left    the reject and reservation bits are computed from ``hn_req_data`` and registered with the request
be4f18d      ``u_bank0.e4_tag_double`` into ``ecc_syndrome``                                -12.9 ps, +253.6 ps     the E4 registers hold the OR of each array's single and double error bits
10f2331      ``u_bank1.e4_valid`` into the issue registers of ``u_ingress``                  -21.0 ps, +66.9 ps      the queued sets are compared with the sets that E2 and E4 load a cycle ahead, and registered
801e9b6      ``u_bank1.victim_valid`` into ``u_egress.flit_sectors``                         +21.8 ps, +272.4 ps     each bank's victim register keeps its own first agent and sectors, selected after the bank
c08475d      ``u_biq`` entries into ``u_egress.flit_index``                                  -134.5 ps, +99.2 ps     the lowest free entry is picked a cycle ahead, with an entry that retires at that edge as bypass
a0c5fa8      the arrival line into ``u_biq.used``, ``reserve_ok`` and ``blocked``          +0.9 ps, +147.2 ps      two copies of the arrival line behind their own gates, and the queue applies its own set match to the reservation
714df48      ``u_egress.rx_valid`` into ``u_biq.used``                                     -27.4 ps, +15.9 ps      the acknowledgment's agent and entry are decoded to one-hot on the way in
7a87f5f      ``prb_rx_valid`` into ``u_egress.credits_owed``                               +56.8 ps, +126.6 ps     the port only selects between credit values prepared from registers
c69c8c8      the synchronized reset into the banks' write registers                        -2.6 ps, +76.5 ps       the write register is cleared by a copy of the reset registered beside the macros (`Clocks and resets`_)
===========  ============================================================================  ======================  ==================================================================================================

The free-entry pick keeps the lowest free entry of every cycle: an entry that retires at the edge is free at the next one, as before, and it is taken instead of the registered pick where it lies below it. A victim queued at E5 is therefore selectable at the next edge. With these changes and the SDC's limits, the main line at commit 90a8ba9 placed with a WNS of +22.9 ps on the legalized placement before timing repair and +26.7 ps after it, TNS 0. With the four later changes, release 2.0 (r21, commit 866e9c0) placed with +54.6 ps on the legalized placement before timing repair, which then found nothing to repair. Its worst group is ``u_egress`` into ``u_biq`` (8 endpoints).

Flip-flops, clock buffers and most logic use LVT. SLVT is held to 32% of cells. At placement it was 22.9% of cells in r02 and 22.2% in r03, and 21.1% (8,654 of 40,948 cells) at 937.5 ps in r20. RVT may be used where speed is not needed.

Port budgets count from the mean clock arrival at the registers, because the fabric spine balances the launch clocks of the home node and the probe network to the slice's insertion delay. A port register that is clocked earlier or later than the mean spends that difference from its budget.

The port delays outside the slice come from the fabric's wires and not from its clock, so they are those of release 1.x, and the paths inside the slice lose the whole 62.5 ps. What is left inside is the period less the port delay and the 30 ps setup uncertainty.

=======================================  =================  ==============================  ============================
ports                                    outside the slice  left inside at 937.5 ps         left inside at 1.0 ns (1.x)
=======================================  =================  ==============================  ============================
``hn_*``                                 400 ps             507.5 ps                        570 ps
``prb_*``                                550 ps             357.5 ps                        420 ps
``cfg_*`` (``clk_cfg``)                  4 ns               5.97 ns                         5.97 ns
``scan_in*``, ``scan_out*`` (``shift``)  4 ns               5.97 ns                         5.97 ns
=======================================  =================  ==============================  ============================

Minimum port delays are 0. The longest inside path is the response of bank 1, whose register sits under the bank, up to about 200 um from the west pins, behind repeated wire, the selector and an output buffer. The smallest slack of a port group was that of the ``prb_rx_`` inputs, 77.0 ps at SS in release 1.1 (r16), against 161.4 ps for ``hn_rsp_``. Less 62.5 ps, these leave about 14.5 ps and 99 ps.

The paths between ``clk_core`` and ``clk_cfg`` are bounded by ``set_max_delay -ignore_clock_latency`` of one ``func`` core period (937.5 ps) with ``set_false_path -hold``. The bound keeps each field ahead of its level. A level is first captured at some edge of the receiving clock, passes the second synchronizer stage at the next one, and is used no earlier than the edge after that, so a field that settles within one ``clk_core`` period of its level is stable when it is read. The asynchronous reset pins and the static ``slice_id`` are bounded in the same way. The bound is the ``func`` period in ``shift`` too, because the same wires must meet it.

Constraints
-----------

Both modes are constrained by ``constraints/sf_slice.sdc``, which takes the mode from ``SIGNOFF_MODE`` (``func`` when it is unset) and is arranged by clock and interface. The clocks, uncertainty, derates and port budgets are those of `Timing`_. Every input is driven by ``BUFx4_ASAP7_75t_L``, and every port is loaded with 5 fF.

Every clock period stands once, in a table by mode at the head of the file, in ps:

.. code-block:: tcl

   set clock_periods {
       func  {clk_core 937.5 clk_cfg 10000}
       shift {clk_core 10000 clk_cfg 10000}
   }

Each bound of one core period takes the ``func`` core period from this table, in ``shift`` too, and the synthesis delay target (``flow/config.mk``) reads it as well. No other period or bound is written in the file. For a study of another clock grade, ``CORE_PERIOD_PS`` in the environment, or on the ``make`` command line, replaces the ``func`` core period and enters the stage stamps, so that ``make place CORE_PERIOD_PS=1000`` builds every stage at release 1.x's period. Run r18 placed the main line at 937.5 ps in this way, before the table took that period. The port budgets of `Timing`_ are fixed in time and do not follow the period.

The SDC limits every transition to 200 ps and every fanout to 24 on the whole design, in both modes. ``signoff/sf_slice_8533.toml`` gives the same values as ``max_slew_ns`` and ``max_fanout``, so that the sign-off sdc check holds the SDC to them and the electrical check holds the extracted layout to them. The clock tree keeps its own target of 60 ps at SS, so the design-wide slew limit binds the data nets. Release 1.0 had neither limit, and its worst data slew at SS was 317 ps against the library's 320 ps.

The slew limit follows from the library at SS and from the period. The SRAM's view has slews up to 227 ps in its tables, so a quarter of the period (234 ps) would take its data pins beyond them. In the SS tables a stage whose load takes it to 200 ps costs 127 to 146 ps with what it adds to the next stage, about two average stages of the worst placed path (61 ps each), the next stage pays 26 ps more than after a 40 ps edge, and an ``SDFHx1`` needs 16 ps more setup. The limit is therefore 200 ps, 21% of the period. It catches the stage that failed in r18's placement at 937.5 ps (an ``AND3x1`` at 238 ps).

The fanout limit follows from the repair's smallest buffer and from the clock tree. Extracted in r19, data nets of 16 to 23 loads carried 1.06 fF a load (1.27 fF at the 90th percentile), so 24 loads are 25 to 31 fF, which a ``BUFx2`` drives within 200 ps at SS. A register leaf of the tree takes up to 24 flip-flops and repair does not buffer clock nets, so the limit cannot be lower.

``repair_design`` judges slews on an estimate, and sign-off on the extracted layout. On r19's databases the extracted slew of data nets over 120 ps was at most 1.45 times the placement estimate and 1.42 times the global-route estimate, 1.38 and 1.28 at the 99th percentile. Slews are therefore repaired 10% under the limit at placement (with wires cut at 80 um, because the output ports' nets wait for the tree stage's port buffers), 10% after the tree, 25% at global route and 10% in the ECO, which reads the extraction.

The file holds the following exceptions. The endpoints are those of the final database of run r11, and they are the same in both modes wherever an exception applies to both.

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - endpoints
     - covered endpoints
     - reason
   * - ``set_case_analysis`` on ``scan_en``
     - ``func`` (0) and ``shift`` (1)
     - none
     -
     - ``scan_en`` is a static test pin that selects the mode.
   * - ``set_false_path -setup`` from ``scan_in*``
     - ``func``
     - 8
     - scan input (``SI``) of the first flip-flop of each chain, seven on ``clk_core`` and one on ``clk_cfg``
     - With ``scan_en`` at 0 the flip-flops load ``D``, so the scan ports carry no data and their shift budget does not apply to the functional cycle. Hold is still checked, because the scan inputs of the flip-flops are timed in every mode.
   * - ``set_false_path -setup`` to ``scan_out*``
     - ``func``
     - 8
     - ``scan_out[7:0]``
     - As for ``scan_in*``.
   * - ``set_max_delay -ignore_clock_latency`` from ``rst_core_n`` and ``rst_cfg_n``
     - both
     - 2
     - ``D`` of ``u_reset_sync.stage[0]`` (``clk_core``) and of ``u_cfg_port.u_reset_sync.stage[0]`` (``clk_cfg``)
     - The resets are asynchronous at the pins and enter through the two-flop ``sf_sync`` of their own domain. The bound replaces the clock's requirement up to the first stage.
   * - ``set_false_path -hold`` from ``rst_core_n`` and ``rst_cfg_n``
     - both
     - 2
     - as above
     - A reset edge that the first stage captures late is resolved by the second stage.
   * - ``set_max_delay -ignore_clock_latency`` from ``slice_id*``
     - both
     - 215
     - registers of the acknowledgment check, the probe flit and ``SLICE_INFO`` (table below)
     - ``slice_id`` is a strap tied at the slice's place in the SoC and does not change while a clock runs, so its delay is only bounded.
   * - ``set_false_path -hold`` from ``slice_id*``
     - both
     - 215
     - as above
     - As for the bound.
   * - ``set_max_delay -ignore_clock_latency`` from ``clk_core`` to ``clk_cfg``
     - both
     - 33
     - ``u_cfg_port.cfg_rdata[31:0]`` and ``u_cfg_port.u_ack_sync.stage[0]``
     - The clocks are asynchronous. The acknowledgment level is synchronized, and the read data is held stable behind it. The bound keeps the data ahead of its level (`Timing`_).
   * - ``set_max_delay -ignore_clock_latency`` from ``clk_cfg`` to ``clk_core``
     - both
     - 35
     - ``u_regs.access_address[15:0]``, ``u_regs.access_wdata[16:0]``, ``u_regs.access_write`` and ``u_regs.u_request_sync.stage[0]``
     - The request level is synchronized, and the access fields are held stable behind it. The bound keeps the fields ahead of their level.
   * - ``set_false_path -hold`` from ``clk_core`` to ``clk_cfg``
     - both
     - 33
     - as for the bound
     - An asynchronous launch has no hold relation to the receiving clock. The synchronizer or the held data takes its place.
   * - ``set_false_path -hold`` from ``clk_cfg`` to ``clk_core``
     - both
     - 35
     - as for the bound
     - As in the other direction.

``slice_id`` reaches the following endpoints. Most of them lie behind the slice number compare of the acknowledgment check in ``sf_egress``.

==================================================  =====  ==========================================================
endpoints                                           count  path from ``slice_id``
==================================================  =====  ==========================================================
``u_biq.g_entry[0..27].stored_pending[5:0]``        168    acknowledgment check into the pending bit of each agent
enable of ``u_biq.g_entry[0..27].u_state_gate``     28     acknowledgment check into the clock gate of each entry
``u_biq.used[4:0]`` and ``u_biq.count[4:0]``        10     acknowledgment check through the retirement of an entry
``u_biq.reserve_ok`` and ``u_biq.retire_valid``     2      acknowledgment check
``u_egress.ack_dropped``                            1      acknowledgment check (``ACK_DROPPED``)
``u_egress.flit_slice[2:0]``                        3      slice field of the probe flit
``u_regs.core_rdata[2:0]``                          3      read of ``SLICE_INFO``
==================================================  =====  ==========================================================

In run r11 the sign-off command counts 11 exceptions, which cover 1,156 of its 37,288 timed endpoints. The figure counts an endpoint once for each exception and mode that covers it. The case analysis covers no endpoint.

===========================  ========  =========
exceptions                   ``func``  ``shift``
===========================  ========  =========
scan ports                   16        0
resets                       4         4
``slice_id``                 430       430
``clk_core`` to ``clk_cfg``  66        66
``clk_cfg`` to ``clk_core``  70        70
sum                          586       570
distinct endpoints           301       285
===========================  ========  =========

The two sums give the 1,156. A bound and the hold false path on the same objects cover the same endpoints, and no endpoint is covered by two groups, which gives the distinct counts. The endpoint lists were drawn with OpenSTA from the final database of r11 at the SS corner and agree with the command's counts in both modes.

The resets and the register port are the crossings of `Clocks and resets`_. The sign-off crossings check finds their synchronizers and the held fields behind them, and it checks their structure only. The scan and ``slice_id`` exceptions rest on the rules for ``scan_en`` and ``slice_id`` in Integration of sf_slice (sections Scan and Slice number). The testbench asserts both at every ``clk_core`` edge of every run: ``slice_id`` must keep the value set at the start (check ``static_slice_id``), and ``scan_en`` and ``scan_in`` must be 0 (check ``static_scan``). A copy of the bench that changes ``slice_id`` after 2,000 cycles fails every run on ``static_slice_id``.

Floorplan
---------

Release 2.0 keeps the slot of release 1.x, so that the chip floorplan can take either release. The die is given as 227.718 x 153.12 um in ``flow/settings.tcl`` instead of being derived from the synthesized area. The margins are 2.16 um on the west and east, 1.08 um on the north and 3.24 um (twelve rows) on the south, where release 1.x's search for a macro row with its pins on M4 tracks left the core. The core is therefore again 223.398 x 148.80 um with a logic band of 240 rows, and ``scripts/floorplan.tcl`` stops with an error where the settings would put the macro row off a row boundary or the macro pins off the M4 tracks.

The macros stand in release 1.x's order, orientation and x positions, which the placement formula below gives again on the same core width. Every signal pin is placed from ``constraints/sf_slice_slot.tcl`` on its layer, at its position and with its size, FIRM at the floorplan, and no later stage moves it. The table is generated by ``scripts/slot_table.tcl`` from release 1.1's LEF abstract and the macro places of its final DEF (``make handoff`` of commit dd53dcf). ``scripts/check_floorplan.tcl`` holds the die, every pin and every macro place to the table exactly.

Utilization is a result. Spare cells are counted apart, and fillers are left out.

==============  =============  =============  ==============
figure          floorplan      placed         final
==============  =============  =============  ==============
cells           6,214.5 um2    7,024.7 um2
spare cells                    106.3 um2      106.3 um2
taps            115.0 um2      115.0 um2
macros          11,235.8 um2   11,235.8 um2   11,235.8 um2
core            33,241.6 um2   33,241.6 um2   33,241.6 um2
utilization     52.8%          55.3%          57.27%
with spares                    55.6%          57.59%
==============  =============  =============  ==============

The figures are those of release 2.1 (r22), from ``make check-floorplan`` on the floorplan and the placed database and from ``make check-spares`` on the final database, whose cells include the tree and the hold buffers. The die area is 34,868 um2.

In release 1.x the outline was derived from the netlist, and that derivation still explains the slot. It is a rectangle of about 3:2, wider than tall, whose area follows from a utilization of 52% (cells, taps and macros over the core area). ``scripts/floorplan.tcl`` computes it from the synthesized netlist. It rounds the core to whole rows and raises the macro row by up to seven rows until the macro pins fall on M4 tracks. The figures below are those of run r02. The outline became final at RTL freeze (r04), with the core given above. Derived in the same way from the main line's netlist, which adds the ``STATUS`` bits, the die came out 228.096 um wide in r19, which is outside the slot.

============  ===================  =====================================================================
item          value                derivation
============  ===================  =====================================================================
macro area    11,236 um2           8 x 16.72 x 84.0 um
cell area     5,862 um2            r02 synthesis, 17,098 um2 less the macros
core outline  224.05 x 149.34 um   (macros + cells + taps) / 0.52 at 3:2, rounded to rows and M4 tracks
die           228.37 x 153.12 um   core and the margins of ``scripts/floorplan.tcl``
utilization   52%, 54% placed      at the floorplan, and after placement
logic band    about 65 um tall     149.34 um less the 84 um macro height
============  ===================  =====================================================================

The eight macros stand in one row along the north edge of the core, flush with it. A macro has its pins on one long edge on M4, with the clock, write and chip enables at one end of that edge. The macros are flipped so that this end faces south toward the logic band. From west to east, each bank is placed as ``tag_lo``, ``tag_hi``, ``pres_lo``, ``pres_hi``, with bank 0 west of bank 1.

==================  =========  ===========  ==========================================
macro               pins face  orientation  x from the core's west edge at r02 (um)
==================  =========  ===========  ==========================================
bank 0 ``tag_lo``   east       R180 (S)     12.1
bank 0 ``tag_hi``   west       MX (FS)      43.8
bank 0 ``pres_lo``  east       R180 (S)     62.5
bank 0 ``pres_hi``  west       MX (FS)      94.2
bank 1 ``tag_lo``   east       R180 (S)     113.0
bank 1 ``tag_hi``   west       MX (FS)      144.7
bank 1 ``pres_lo``  east       R180 (S)     163.4
bank 1 ``pres_hi``  west       MX (FS)      195.2
==================  =========  ===========  ==========================================

Each facing pair shares a channel of about 15 um that holds its capture registers, correction, the tag compares (tag pairs) and the write registers. A channel of 15 x 84 um holds about 1,260 um2, which leaves room for the 512 capture and write flip-flops of a pair (about 190 um2) and their logic. Back-to-back macros stand 2 um apart, and each macro has a keep-out ring of 1 um. The row is 8 x 16.72 um of macros, 4 x 15 um of channels and 3 x 2 um of gaps, 199.8 um in all, which leaves columns of about 12.1 um at the west and east ends in the r02 core. These end columns are kept free of cell rows beside the macros. The middle of the core falls in the gap between the banks.

The logic band below the macros runs the full width. The ingress, the conflict tracker and the response selector are placed at its west end next to the home-node pins. Each bank's issue registers, victim choice and merge are placed under its channels. The back-invalidation queue is placed in the middle between the banks. The probe transmitter and acknowledgment receiver are placed at the east end, and the registers and the ``clk_cfg`` logic at the south middle next to the register port.

Spare cells
~~~~~~~~~~~

Release 2.0 is the base that later releases change by metal-only ECOs, so its layout carries spare cells. Release 1.1's change was 44 cells in ``sf_regs``: 2 scan flip-flops and 42 gates, 33 of them AND, OR, AO and OA types. Built from inverting gates alone the same change needs about 77 cells. Every unit's region therefore holds at least one change group, which repeats release 1.1's change cell for cell, and further groups of 13 general cells make up another 1% of the unit's cells.

===============================================================================================  ============  ===============
cell                                                                                             change group  further group
===============================================================================================  ============  ===============
``SDFHx1``                                                                                       2             1
``OA22x2``                                                                                       10
``OA222x2``, ``OA211x2``                                                                         4 each
``AND4x1``                                                                                       8
``AND5x1``, ``AO21x1``, ``AOI21x1``, ``OR2x2``                                                   2 each        1 (``OR2x2``)
``AND3x1``, ``NAND2x1``                                                                          1 each        1 (``NAND2x1``)
``INVx1``                                                                                        6             2
``NOR2x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1``, ``AND2x2``, ``AO22x1``, ``OA21x2``, ``BUFx2``                1 each
cells and ``TIELOx1`` ties                                                                       44 and 11     13 and 2
area with the ties                                                                               5.90 um2      1.66 um2
===============================================================================================  ============  ===============

Every spare is LVT, as the flip-flops are. A metal-only change cannot change a spare's threshold, so a spare that joins a path must already be fast enough. At SS an LVT ``OA22x2`` is about 22% faster than the RVT cell and leaks a sixth of the SLVT cell, and LVT spares add nothing to the SLVT share.

The units are the top-level instances of ``sf_slice``. Synthesis is flat, so only flip-flops, clock gates and macros keep their unit's name, and every other cell takes the unit of the nearest named cell that it feeds (``scripts/spare_units.tcl``). A unit's region is found on the global placement, because there are no fences: the core is cut into bins of 10 x 10 um, and the region is every bin that holds at least half as many of the unit's cells as its densest bin. The change group goes to the densest bin, and each further group to another bin of the region. ``u_reset_sync`` has a group of its own, because its first stage stands alone by the ``rst_core_n`` pin, in no other unit's region.

=================  ======  ===========  ==========================  ======  ====  ===========
unit               cells   region bins  groups (change + further)   spares  ties  area (um2)
=================  ======  ===========  ==========================  ======  ====  ===========
``u_bank0``        12,404  23           1 + 10                      174     31    22.53
``u_bank1``        12,586  25           1 + 10                      174     31    22.53
``u_biq``          6,687   12           1 + 5                       109     21    14.22
``u_ingress``      2,909   14           1 + 2                       70      15    9.23
``u_conflict``     3,838   16           1 + 3                       83      17    10.89
``u_egress``       1,609   14           1 + 1                       57      13    7.57
``u_regs``         1,643   4            1 + 1                       57      13    7.57
``u_cfg_port``     122     1            1 + 0                       44      11    5.90
``u_reset_sync``   3       1            1 + 0                       44      11    5.90
total              41,801               9 + 32                      812     163   106.3
=================  ======  ===========  ==========================  ======  ====  ===========

The table is release 2.1's (r22). Cells and region bins are those of the spare stage on the global placement, and the areas those of ``make check-spares`` on the final database, which found all 812 spares in their units' regions, at most 16 loads on a tie and 0.32% of the core in spares. The spares of a given netlist follow from its global placement, and ``make check-spares`` prints the table of each build. ``u_regs``, where release 1.1's change was made, holds 57 spares, against about 32 if the same number were spread by cell count alone.

The spares are created by ``scripts/spare_cells.tcl`` in a stage between global placement and placement, after the scan chains are stitched, and are legalized with the design. A ``TIELOx1`` holds up to 16 spare inputs low, the clock pins of the spare flip-flops among them, and outputs have no net. Spare gates, ties and tie nets are ``dont_touch``, so that no repair resizes or removes them. The spare flip-flops stay free, because a ``dont_touch`` flip-flop stops the tree builder (ODB-0370), and their tied clock pins keep them out of the tree and off the chains. A spare is named ``spare_<unit>_<index>``, and every figure of the project's own scripts counts the spares apart: ``scripts/check_slvt.tcl`` gives the SLVT share without them, ``scripts/check_floorplan.tcl`` the utilization with and without them, and ``scripts/check_spares.tcl`` checks the groups of every unit against release 1.1's change, the ties, the open outputs and ``dont_touch`` on the final database. The sign-off command's own figures, such as cell area and power, include them, and it needs no listing for them.

===========================  ===============================================================  =====  ======================
side                         pins                                                             count  pitch
===========================  ===============================================================  =====  ======================
west, within the logic band  ``clk_core``, ``rst_core_n``, ``hn_req_*``, ``hn_rsp_*``         117    0.56 um over 65 um
east, within the logic band  ``prb_tx_*``, ``prb_rx_*``                                       132    0.49 um over 65 um
south                        ``clk_cfg``, ``rst_cfg_n``, ``cfg_*``, ``scan_*``, ``slice_id``  105    1.1 um over 91 um for ``cfg_*``
===========================  ===============================================================  =====  ======================

The densest side, east, needs one pin every 0.49 um, about ten M4 tracks (48 nm pitch), and each side fits on one pin layer (M4 on the west and east sides, M5 on the south). The 85 pins of the register port are kept in the middle 40% of the south edge, near the registers, and the scan pins and ``slice_id`` take the rest of that edge. ``clk_core`` is placed on the west edge 2 um below the macro row, at the top of the logic band where the clock trunk starts.

Power grid
----------

``scripts/power_grid.tcl`` builds the grid. M1 and M2 follow the cell rows. M5 straps run north to south and reach the M4 supply stripes of the macros, which block M1 to M4 only. M6 straps run east to west, and M7 straps run north to south and carry the feed points.

Power enters at bump sites on the package's 40 um grid, at (20 + 40i, 20 + 40j) um from the lower-left corner of the die. The sites form a checkerboard, VDD where i + j is even and VSS where it is odd, so that each net is fed evenly over the die (R14). The r02 die of 228.37 x 153.12 um holds six site columns and four site rows, 24 sites with 12 for each net. Each site column carries six VDD straps on M7 to the west of the sites' x position and six VSS straps to the east. A site feeds each of the six straps of its net at the site's height. Because the installed kit has no bump cell, each of these is a feed point of the IR analysis, 144 in all and 72 on each net, listed in the ``[power]`` table of ``signoff/sf_slice_common.toml``.

=================  ===============  ==========  ==========  ===================================================
layer              direction        width       pitch       arrangement
=================  ===============  ==========  ==========  ===================================================
M1, M2             east to west     0.018 um    row pitch   rails along the cell rows
M5                 north to south   0.12 um     5.376 um    a VDD and a VSS strap 0.072 um apart in each pitch
M6                 east to west     0.544 um    5.376 um    a VDD and a VSS strap 0.096 um apart in each pitch
M7                 north to south   0.544 um    0.768 um    six VDD and six VSS straps at each site column
=================  ===============  ==========  ==========  ===================================================

The M7 groups repeat at the 40 um pitch of the site columns. M6 connects to M7 through via arrays with a cut pitch of 0.078 um, because the arrays that ``pdngen`` builds by default break the 45 nm cut spacing of the DRC deck. The macro grid connects the macros' M4 stripes to the M5 straps, with a 1 um halo around each macro.

The limit is 3% of 0.70 V, 21 mV, on each net. For IR analysis each SRAM is taken at 2.5 mW spread over its footprint, 20 mW for the eight. The strap widths come from a first-order mesh model with 60 mW of logic and the SRAM power, fed at the bump sites, which predicts about 14 mV of the 21 mV. The grid leaves about three quarters of the M6 and M7 tracks to the macro buses and the clock trunk. The width tables of the platform stop straps at 0.544 um on M6 and M7, which is why each site column carries six straps of each net. The ``ir`` check of ``signoff`` measured 11.4 mV on VDD and 9.7 mV on VSS in release 1.1 (r16), at 1.0 ns.

Clock tree
----------

``clk_core`` enters on the west edge near the top of the logic band. A buffered trunk on M6 and M7, at double width and spacing, runs to the middle of the core just south of the macro row and branches east and west from there. Local trees below the branches serve the clock gates, the ungated registers and the eight macro clock pins. Each macro clock pin (25 fF in the typical-only view) is driven by a leaf buffer of its own at the depth of the register leaves (R13). Eight macro pins on the trunk would add about 200 fF to it and arrive over 100 ps before the registers. ``clk_cfg`` has a small local tree from its south pin.

The targets are an insertion delay of at most 350 ps and a skew of at most 80 ps at every corner, counting the macro clock pins. The clock slew limit of 60 ps applies at the SS corner to every pin of the tree, buffers and clock gates included (R20). The tree is therefore sized from SS figures. At SS, with a 40 ps input slew and 0.75 fF per flip-flop (the 0.46 fF ``SDFHx1`` clock pin and about 2 um of leaf wire), the cells reach 60 ps at the following loads:

===========  =============  ==========  ==================
cell         load at 60 ps  flip-flops  delay at that load
===========  =============  ==========  ==================
``ICGx1``    4.8 fF         6           41 ps
``ICGx3``    14 fF          18          48 ps
``ICGx5``    23 fF          30          53 ps
``BUFx8``    35 fF          46          56 ps
``BUFx12f``  52 fF          68          47 ps
``BUFx16f``  64 fF          85          50 ps
===========  =============  ==========  ==================

At TT an ``ICGx1`` reaches the limit at about ten flip-flops, where SS allows six. A group of up to 30 flip-flops gets one gate, sized up to ``ICGx5``. A larger group gets its gate followed by one level of ``BUFx12f`` of up to 60 flip-flops each, and an ``ICGx5`` drives up to six of them. The 512-bit capture and write registers of a bank are split over several gates. A macro clock pin needs a ``BUFx8`` or larger, because a ``BUFx4`` reaches 60 ps at 18 fF.

The insertion budget counts every stage at its delay at the slew limit, which bounds it from above:

============================================================  ======================  ============
stage                                                         cell                    delay at SS
============================================================  ======================  ============
root at the west pin                                          ``BUFx24``              53 ps
trunk driver at the middle                                    ``BUFx16f``             50 ps
east or west branch                                           ``BUFx16f``             50 ps
local tree                                                    ``BUFx12f``             47 ps
clock gate, or a buffer for ungated registers and macro pins  ``ICGx5``               53 ps
leaf level after the gate, or the macro leaf buffer           ``BUFx12f``, ``BUFx8``  47 to 56 ps
cells                                                                                 about 300 ps
wire, 5% late derate and margin                                                       50 ps
============================================================  ======================  ============

All leaves are at the same depth, which keeps the skew well inside 80 ps. The budget above assumed that the trunk wire on double-width M6 and M7 adds only a few picoseconds per 100 um. Extracted in run r06, a 110 um trunk wire read 3.3 kOhm and 25 fF, and the far end's slew was 198 ps. The tree as built (``scripts/cts.tcl``, run r07) therefore repeats the trunk: the root at the west pin, one ``BUFx16f`` repeater, and a hub at the middle of the die that drives the middle drivers on a short wire; each wire from a middle driver to a branch buffer has one repeater at its midpoint, so that every branch is equally many stages from the pin and no segment exceeds 70 um. The whole ``clk_core`` tree is SLVT, with cells that arrive early swapped to LVT. On the placement estimate at SS this gives 307.8 ps of insertion and 50.1 ps of skew (r07). The macro pin loads and the SRAM timing come from the typical-only view, so these figures are estimates.

The tree stage sizes the leaves on the placement estimate, and routed among the data on M2 to M6 a few leaves of 27 to 35 registers read up to 87.7 ps at SS (r07). The ECO stage (``scripts/eco.tcl``) therefore reads the routed parasitics at SS and cuts the registers of each leaf over 50 ps into groups of at most 10 within 30 um of half-perimeter; the leaf keeps the nearest group, and each other group gets a twin of the leaf at the same depth, fed from the leaf's input net and placed at the group's centroid. Other tree buffers over 50 ps are upsized. The ``scan_en`` tree gets the same treatment at 250 ps, with the twins beside their buffer. A second round repeats the measurement on the ECO's own extraction of the rerouted database and repairs what it finds.

The trunk is marked as clock nets by the tree stage, so the clock layer range keeps it on M5 to M7. Its tracks are taken before any signal net is routed. The routing stage runs in two sessions (``scripts/route.tcl``). The first routes the trunk nets alone, globally and in detail, on a die with no other wire, locks every cell on them and writes ``route_trunk.odb``. The second reads it and routes every other net, and the global router counts the trunk's wires as used. The two sessions are apart because the global router keeps the nets given to ``set_nets_to_route`` for the rest of its session. The second session and the ECO compare each trunk net's wire with the first session's, shape by shape.

In r22 the first session routed the 26 trunk nets with 0 violations in 552 s. After the second session 23 nets had the first session's wires unchanged, and 1,049.2 um of the first session's 1,052.8 um of trunk wire lay on the same tracks. The detailed router moved 3.6 um near the pins of the other 3 nets. The trunk's wire lies on M5 (392.0 um) and M6 (642.5 um), with 18.8 um on M2 to M4 and M7 at its pins. On the tree database of an earlier development build, the same two sessions gave 41.8 ps of skew at SS against 49.2 ps with every net routed at once, for 793 s more of routing at four threads.

Verification
------------

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models were checked with Rumur before the RTL of the units that they cover. ``make model`` runs them outside CI (``model/run.sh``) with two threads and a limit of 300 s per case. Each rule of the environment or of the conflict tracker has a switch, and a case with a switch off must fail with the named error. At the commit that added ``RULE_ANSWERED_FILLS_FIRST`` all eleven cases gave the expected result. The older cases' state counts of the message model were taken before that change, at commit 28ce40b. A second read of a line by one agent is sent only while its first read is answered and unfilled and the line is in the back-invalidation queue, which is where the two probe rules meet; with no such restriction the all-rules case ran for 392 s.

.. list-table::
   :header-rows: 1

   * - model
     - setting
     - result
     - states
     - run time
   * - ``model/sf_messages.m``
     - all rules on, two reads of a line per agent
     - pass
     - 2,698,457
     - 189 s
   * - ``model/sf_messages.m``
     - ``RULE_ANSWERED_FILLS_FIRST`` off
     - invariant "held or incoming sector is tracked" fails
     - 7,986
     -
   * - ``model/sf_messages.m``
     - ``RULE_FILL_IN_FLIGHT`` off
     - invariant "held or incoming sector is tracked" fails
     - 4,214
     -
   * - ``model/sf_messages.m``
     - ``RULE_READ_HELD`` off
     - deadlock
     - 207,346
     -
   * - ``model/sf_messages.m``
     - ``RULE_DATA_FIRST`` off
     - fill from memory while an agent holds newer data
     - 139,596
     -
   * - ``model/sf_messages.m``
     - ``RULE_DATA_BEFORE_REQUEST`` off
     - fill from memory while an agent holds newer data
     - 1,041
     -
   * - ``model/sf_messages.m``
     - ``RULE_EVICT_BEFORE_READ`` off
     - invariant "held or incoming sector is tracked" fails
     - 2,155
     -
   * - ``model/sf_pipeline.m``
     - bank queue depth 2, two queue entries
     - pass
     - 4,281,040
     - 173 s
   * - ``model/sf_pipeline.m``
     - bank queue depth 1, one queue entry
     - pass
     - 448,484
     - 13 s
   * - ``model/sf_pipeline.m``
     - ``RULE_NOTICE_KEEPS_SET_ORDER`` off
     - same-set requests out of order
     - 150,601
     -
   * - ``model/sf_pipeline.m``
     - bank queue depth 1, one queue entry, ``RULE_RESERVE_ENTRY`` off
     - no entry for the victim
     - 133,233
     -

For a case that fails, the state count is the number of states explored when the error was found.

.. list-table::
   :header-rows: 1

   * - model
     - contents and checks
     - left out
   * - ``model/sf_messages.m``
     - The home node, the slice, two agents, one set of two ways, three lines in that set and one back-invalidation entry. It checks the invariant, a single writer per sector and the data: every fill carries the latest value, memory is never used while newer data exists, and modified data is never lost. A message that a state does not expect is an error. It also checks for deadlock and that every state can return to idle (liveness property "every request completes").
     - Sectors, since the model has one per line (a run with two sectors went past 280 s and 6.8 million states). Untracked and rejected responses, ECC, way disables, resets, probe credits, more than one read and one eviction notice per agent, and more than two open lookups at the home node.
   * - ``model/sf_pipeline.m``
     - One bank cycle by cycle with two sets, two lines per set and one way, its bank queue, busy sets, queue entries, reservations and read and write slots, with only the stalls and bypasses of this specification. It checks that slots never collide and keep their parity, same-set arrival order, that no busy set is read (the next same-set read is at E8 at the earliest), that the idle latency is 6 or 7 cycles (both are reached), that every issued lookup holds a reserved entry and that a queued line is not in the array. It checks for deadlock with acknowledgments after any delay and probe credits starting at zero.
     - A second agent or way, read unique, rejects, ECC, way disables, the second bank, more than three lookups in the bank, a realistic link (the model has one probe per cycle, one credit and a one-entry acknowledgment buffer) and the victim choice.

The models changed the interface specification in four places:

* Modified data first was widened. An agent sends no acknowledgment, eviction notice or read of the line before the home node has accepted its modified data (R22).
* The wait under fill in flight ends with the fill of the read that was outstanding when the probe arrived. The probed sectors are dropped as that fill lands, and the agent sends no other read of the line before it acknowledges.
* Point-to-point order is stated for fills and invalidations to one agent, and for one agent's data and invalidation responses.
* Same-set order holds also behind a request that is held for a queued line.

The models rest on the following decisions, taken while they were written:

* The home node's answer to the question whether a read's response has arrived is atomic with the question, because the home node samples the response at E6.
* An agent sends no eviction notice while it has a read of the same line outstanding. The model assumes this and has no switch for it.
* An owner writes its line as soon as its fill lands.
* The home node downgrades the owner for a read shared.
* A miss may take any way tied for the fewest sharers, which covers every position of the rotating pointer.
* Lookups of one line complete in order at the home node.
* In the pipeline model the row is updated at its read. The busy set makes this equivalent to the write at E7.

Each counterexample is kept as a case of ``make model`` that must fail. The testbench's agents follow every rule, so the bench runs the correct side of each rule and not its counterexample. The testbench has no data model, so the data rules (R17, R22) rest on the message model alone.

Reference model and testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference model (``tb/sf_ref_model.sv``) predicts the responses, probes and register reads from the requests, acknowledgments and register accesses. It models the arrays, the victim choice with its rotating pointers, the back-invalidation queue and the registers at the level of transactions. The self-checking testbench (``tb/sf_slice_tb.sv``) is written from the specifications independently of the RTL. Its home node, agents and network follow the rules of the interface specification, and its scoreboard compares every response, probe and register read with the reference model and checks the invariant. Each run prints ``BENCH PASS`` as its last line, and a watchdog ends a run that stops making progress. The twelve runs together must finish within 40 s on the RTL.

.. list-table::
   :header-rows: 1

   * - run
     - covers
   * - ``smoke``
     - a short sequence of lookups and eviction notices, outside the list of ``design.json``
   * - ``random_mix``
     - mixed opcodes with field-check rejections and moderate address reuse
   * - ``workload``
     - address-uniform traffic (banks alternate, uniform sets and tags), a lookup offered every cycle after the warm-up, probe round trip ``BIQ_DEPTH - 8`` cycles and credit loop 8 cycles, prints ``FIGURE lookups_per_cycle`` and gives the activity for power
   * - ``random_addr``
     - every line address uniform at random, prints ``FIGURE random_lookups_per_cycle``
   * - ``idle_latency``
     - prints ``FIGURE idle_latency_cycles``, the largest latency from acceptance to response without contention
   * - ``same_set``
     - same-set conflicts and repeated misses to one full set, with victims moving across ways, a rejected request two to six edges behind a lookup of its line, which must be answered in 6 or 7 cycles because it reads no set, and rejected requests of every kind behind three requests held for 200 cycles by a victim's withheld acknowledgment, each answered at the idle latency that the run measures for its edge parity
   * - ``biq_full``
     - a full back-invalidation queue with the network out of credits, eviction notices behind lookups, ``BIQ_LEVEL`` read back to back while victims queue, and an acknowledgment swept over the edges around its probe's launch, for a probe sent from the victim register and for one that waited for a credit
   * - ``ecc``
     - correctable and uncorrectable injection in tag and presence entries, counters and last-error registers, and from release 1.1 the ``STATUS`` error bits: each array's corrected and uncorrectable errors, each bit cleared alone, ``ECC_COUNT`` clears, a clearing write that meets a counted error at the same edge, a saturated counter and a core reset, and a write of ``ERR_INJECT`` swept over the edges around a write-back of the previous setting
   * - ``way_disable``
     - way disable masks with the refused all-ones write, then traffic
   * - ``regs``
     - every register, unmapped addresses and back-to-back accesses
   * - ``resets``
     - each reset alone in mid-traffic, and a request or access in the first cycle after it ends
   * - ``reset_cfg_xfer``
     - ``rst_cfg_n`` in each cycle of a register transfer, and both resets together at their minimum lengths from a random start

Random bank bits load each bank to its full capacity, so no finite bank queue reaches one lookup per cycle in ``random_addr``. A cycle model of the plan gave about 0.94 with eight-entry bank queues. That figure is reported beside ``lookups_per_cycle``, whose goal is at least 0.99.

At commit 28ce40b all twelve runs passed at 1.0 ns in ``signoff run --only lock,design,bench``. At commit 625f3d8, with every run at 0.9375 ns, the same command on ``signoff/sf_slice_8533.toml`` passed all twelve, with the figures of the table below.

The bench takes the ``clk_core`` period from ``+period_ns``, which the sign-off command sets to ``design.json``'s period after a run's own arguments, so a run that names its own period keeps it. The list holds twelve runs, the command's limit, and names no period, so every run is at ``design.json``'s 0.9375 ns. ``smoke`` is not in the list. The bench runs at 1 fs resolution, so that 0.9375 ns is exact, and every wait that stands for a number of ``clk_core`` cycles counts edges.

The same-edge checks of the ``ecc`` run judge the ``clk_core`` edge at which a register write takes effect. The bench raises a write at a falling ``clk_cfg`` edge and the register port samples it at the next rising one, after which it crosses through a synchronizer and takes effect a fixed number of ``clk_core`` edges after the first one that follows that rising edge. The bench measures both clock periods and the ``clk_cfg`` low phase, chooses a rising edge that falls 0.1 to 0.9 of a core period clear of the ``clk_core`` edges, and confirms at that edge the count on which its prediction rests. A ``clk_cfg`` period that keeps its phase against ``clk_core`` within 2 ps a cycle is moved 4 ps, because no such edge might ever come. The run also clears ``ECC_LAST`` one edge after, at and one edge before the edge of a recorded error. Three faulty copies of ``sf_regs`` (``tests/cases/status_clear_wins.patch``, ``tests/cases/status_saturated_ignored.patch`` and ``tests/cases/last_clear_wins.patch``) are ``[[fault]]`` entries of the sign-off configuration, and each must fail both ``ecc`` runs of the list (seeds 8 and 13). In r17 each failed the ``ecc`` run at 0.9375 ns and at 1.0 ns. Four more entries each undo the launch mask of the acknowledgment match, the armed bit's handling of a late injection report or the mark's read, or order a rejected request behind its set: ``tests/cases/early_ack_taken.patch`` and ``tests/cases/high_water_behind.patch`` must fail ``biq_full``, ``tests/cases/inject_setting_lost.patch`` both ``ecc`` runs, and ``tests/cases/rejected_request_ordered.patch`` ``same_set``. The same edge is found by the ``ECC_COUNT`` sweep, because the interface specification gives no exact latency of a register write, so a copy in which both the ``ECC_COUNT`` and the ``STATUS`` clears win is not caught (design review T4).

==============================  ======  ====================================
figure                          value   run
==============================  ======  ====================================
``lookups_per_cycle``           1.0     ``workload``
``random_lookups_per_cycle``    0.9443  ``random_addr``
``idle_latency_cycles``         7       ``idle_latency``, 6 or 7 by bank and slot parity
==============================  ======  ====================================

Three mutants of the mutation check change no output, and no test can catch them. Two hold a clock gate open in cycles where the register's new value is never read, which costs only power. The third changes a register row that is masked for as long as it matters.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no output changes
   * - ``prb_rx_valid`` stuck at 1 in the enable of ``u_rx_gate`` (``sf_egress``)
     - ``rx_data`` then also loads in cycles without an acknowledgment. Every reader of ``rx_data`` is qualified by ``rx_valid``, which is high only after an edge at which ``prb_rx_valid`` was high, and at that edge both versions load the same flit. ``retire_index`` in ``sf_biq`` copies ``ack_index`` in every cycle, but it is read only under ``retire_valid``, which has the same qualifier.
   * - the enable of a capture gate (``u_tag_lo_capture_gate`` and its three neighbours in ``sf_bank``) stuck at 1
     - The raw row at E3 then also loads in cycles without a lookup. It is read only through the correction into the E4 registers, whose gates open under ``e3_lookup``, and ``e3_lookup`` is high only after an edge at which ``e2_lookup`` was high. At that edge both versions capture the same read.
   * - ``arrival_reject`` stuck at 0 in ``~arrival_reject`` (``arrival_ordered`` in ``sf_ingress``)
     - Yosys folds the double inversion in ``arrival_eligible``, so the mutated inverter drives only the ``older_same_set`` row that ``sf_conflict`` loads for the arrival's own queue slot. A rejected arrival then records the same-set entries ahead of it. That row is read only by the eligibility of its slot, which ignores it while the slot holds a rejected request, and the slot's next arrival overwrites it. The stronger mutant that makes every arrival ordered also holds a rejected request behind a busy set, and ``same_set`` catches it.

Sign-off checks and scripts
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``signoff`` command checks the testbench on the RTL and on the synthesized and final netlists (from three random starts and from all ones), line, branch and toggle coverage from RTL freeze on, and mutants from the first landing whose testbench passes. It also checks equivalence, crossings, timing in both modes at the slow and fast corners, electrical limits, placement, routing, the power grid, static IR drop, DRC and LVS.

Release 2.0 is signed off as the level ``sf_slice_8533`` (top module ``sf_slice``). Its configuration is ``signoff/sf_slice_8533.toml``, which includes the locked limits in ``signoff/sf_slice_8533.limits.toml`` and the settings that it shares with release 1.x in ``signoff/sf_slice_common.toml``. The limits are those of release 1.x with ``clk_core`` at 937.5 ps in ``func``, the longest bound on a crossing or an asynchronous input at 937.5 ps, and goals on the die's width (227.71 to 227.73 um) and height (153.11 to 153.13 um) beside its area, because the area goal alone passes any width from 227.08 to 228.38 um at that height. The configuration of release 1.x, ``signoff/sf_slice.toml``, is not on the main line. Releases 1.0 and 1.1 are rebuilt from their commits cb645d7 and dd53dcf, which hold it.

Short scripts of the project cover the remaining targets:

.. list-table::
   :header-rows: 1

   * - script
     - checks
     - state
   * - ``scripts/scan_shift.py``
     - a pattern shifted through each of the eight chains, inversion included
     - passes on the placed netlist of r02, and fails on a cut chain (``make test-scan-shift``)
   * - ``scripts/reset_xcheck.py``
     - a short Icarus simulation from an all-unknown state in which no control output is unknown after reset, on the RTL and on a netlist
     - passes on the RTL and on the placed netlist
   * - ``scripts/clock_report.tcl``
     - insertion delay and skew over every ``clk_core`` sink, macro pins included, and the slew at every pin of the clock tree against 60 ps, at every corner and mode
     - in place, run by ``make signoff``
   * - ``scripts/check_slvt.tcl``
     - SLVT share of cells against 32%
     - in place
   * - ``scripts/check_floorplan.tcl``
     - utilization, keep-outs, pin sides, macro orientation, scan chains, feed points and routing layers of the placed design, run in CI
     - in place
   * - ``scripts/check_upper_metal.py``
     - no shape on M8, M9, V7 or V8 in the GDS or the LEF abstract
     - in place

On the placed netlist of r02, chains 0 to 6 hold 1,227 or 1,228 flip-flops each and chain 7 holds 72.

The slice is the only level. There is no hierarchy, so no flat timing script is needed and the whole IR-drop limit belongs to this level.

Flow
----

The flow is OpenROAD-flow-scripts for synthesis, followed by the project's Tcl stages on OpenROAD: floorplan with power grid, placement with scan insertion, clock tree, routing, ECO, finishing and views. Each stage writes a database that the next one reads. The scripts find macros, pins and cells by query.

The platform set-up script (``scripts/setup_platform.tcl``) builds the seven-layer platform from the installed kit. It copies the kit's ASAP7 platform and removes M8, M9, V7 and V8 from the technology LEF, the RC data, the extraction rules, the KLayout layer map and the routing tracks. V9 and the pad layer stand on M9 and go with it. Nothing else changes, and the kit's DRC and LVS decks apply as they are. Signals and the power grid share M1 to M7.

Setup repair margins
~~~~~~~~~~~~~~~~~~~~

Each stage that repairs setup works to a margin above zero, so that the steps after it start from positive slack. The margins are set in ``flow/settings.tcl`` by stage.

================================  ======================  ======  =========================================================================
repair                            setting                 margin  loss measured over the next step at 1.0 ns
================================  ======================  ======  =========================================================================
placement, on the legal cells     ``place_setup_margin``  25 ps
clock tree                        ``cts_setup_margin``    20 ps   tree repair to global route: 18.5 ps in r15, 11.0 ps in r19
global route                      ``route_setup_margin``  35 ps   global route to the extracted routed database: 34.0 ps in r15, 15.3 ps in r19
routing ECO                                               5 ps
================================  ======================  ======  =========================================================================

Placement runs ``repair_design``, legalizes, repairs timing on the legalized placement and legalizes again. Repair before legalization, as in release 1.x, missed the cost of legalization (r18, `Timing`_). The placement margin is a target and not a measured loss, because the tree's own repair follows it.

The tree and global-route margins are the largest loss over the next step, rounded up, in the two complete builds at 1.0 ns: release 1.0 (r15) and the main line with release 1.1's function (r19). From the tree's repair to global route the slack fell from +10.3 to -8.2 ps in r15 and from +13.6 to +2.6 ps in r19. From global route after its repair to the extracted routed database it fell from +20.7 to -13.3 ps in r15 and from +22.0 to +6.7 ps in r19. Release 1.x repaired to 10 ps and 20 ps at these stages, which is why r15's routed database needed its ECO to close setup. The routing ECO keeps its 5 ps. Hold is repaired to 10 ps at the tree and at global route, and to 5 ps in the ECO. The ECO also repairs hold that its own extraction reads under 3 ps, because sign-off read up to 0.8 ps less hold slack than that extraction (r19, and a development build with the SDC's limits that the ECO left at +0.9 ps and sign-off read at +0.1 ps). In release 2.0 (r21) the tree's repair stopped at +16.1 ps, and the global-route repair reached +35.6 ps before its hold buffers, one of them on the ``prb_rx_valid`` input, left +5.0 ps. The routed database read +7.5 ps before the ECO and +20.8 ps at sign-off, and hold +3.0 ps on the ECO's extraction and +2.4 ps at sign-off.

Routing ECO and DRT-1231
~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's detailed route starts from a routed database. Its first iteration cuts the die into workers of 7 by 7 gcells (3.99 um) from the grid origin, and a worker routes again every net that it takes up, untouched nets included. When the wire of such a net meets a pin only in a sliver of the pin beyond the worker's edge, while the pin's access points lie in the next worker, the router stops with DRT-1231 ("Pin ... does not have access point"). This stopped release 1.x's ECO on untouched nets: twice on ``SE`` pins in r16 and once on a ``D`` pin in r19, each a scan flip-flop pin whose M2 bar an edge of the workers crossed 5 to 10 nm from its end, with no cell changed within 15 um. In r19 the existing wire reached the pin's bar from the west and ended at x = 127.680 um, 224 gcells of 570 nm from the origin, while the pin's access point lay at x = 127.701 um. The cause therefore lies in the router, which takes a pin into a worker by its existing wire but looks for its access point only inside that worker.

Before each round's detailed route, the ECO removes the wires of every net whose wire meets a pin shape less than 20 nm beyond such an edge, on the far side from the pin's access point, and routes it again with the round's own nets (d75ffd5). The check finds 14 nets in r19's routed database and 5 in r16's, the failing nets among them. On a copy of r19's routed database the ECO then ran in one session, with 0 violations after each round and the same final slack (+7.8 ps setup, +5.9 ps hold). The restart in a new session stays for any other case. In release 2.0 (r21) the ECO found 9 such nets, routed them again with the round's own nets and ran in one session, with 0 violations. In release 2.1 (r22) it found 8 and again ran in one session.

V1 corner spacing
~~~~~~~~~~~~~~~~~

The kit's rule V1.S.2 keeps two V1 cuts at least 23 nm apart corner to corner where both have an M2 end cap. The router's technology LEF holds the cut spacing along an axis but not this one, so the router can drop a VIA12 diagonally beside a V1 cut inside a pin. Scan flip-flops, clock gates and a few other cells of the library have such cuts (37,111 in r22). In r22 the sign-off drc check found one marker, where the VIA12 of ``clock_local_net2057`` landed on the M1 of the ``CLK`` pin of ``u_biq.g_entry[0].u_data_gate.u_icg`` (``ICGx6p67DC``), 20.6 nm from a V1 cut of the same pin.

A step after the routing ECO (``scripts/eco_vias.tcl``, ``make eco-vias``) measures every router VIA12 of the final database against the V1 cuts of the pins around it. Each net that comes within 23 nm corner to corner loses its wires and is routed again, with a V1 obstruction around the pin's cut, which is removed before the database is written, and the step fails if any net is still too close. It edits ``final.odb`` in place. In r22 it routed ``clock_local_net2057`` again with 0 violations. The drc check judges a sample of windows, while this step measures every router cut of the die, but only against pin cuts. Two router vias, and cuts in cell obstructions, are left to the router's own spacing rules.

Functional ECO
~~~~~~~~~~~~~~

A functional change after sign-off is made as an ECO on the released database, and the committed RTL, testbench and scripts stay those of the release, so that ``make`` still rebuilds it. Release 1.1 added ``STATUS`` bits 1 and 2 in this way, from commit dd53dcf. Its RTL and testbench change was a patch that ``make`` applied to a copy of the sources. ``scripts/eco_patch.py`` found the changed logic by simulating the release netlist and the patched one, ``scripts/eco_prove.py`` proved the result with Yosys SAT, and ``scripts/functional_eco.tcl`` placed the 44 new cells in free sites with every cell of release 1.0 locked and routed the touched nets again. The release had no spare cells, so it was an all-layer ECO. These scripts stay in commit dd53dcf. The main line holds the change in ``rtl/`` and ``tb/`` since commit cd77b4c, and its own flow builds a new database from it.

Figures
-------

The figures below are release 1.x's figures, measured at 1.0 ns in the runs that led to release 1.0, and they stand until the run of release 2.0 replaces them. The final figures of release 1.1 are given in Integration of sf_slice. The core outline is final since RTL freeze (6d14057), and release 2.0 keeps it.

================================  ============================  ==================  ==============================================
figure                            target                        release 1.x         source
================================  ============================  ==================  ==============================================
``BIQ_DEPTH``                     16 to 28                      28                  syntheses of r01 and r02
placed instances                  about 50,000                  44,557              placement, r04
cell area                                                       5,764 um2           synthesis, r04
core outline                      about 3:2 at 52%              223.40 x 148.80 um  floorplan, r04
``lookups_per_cycle``             at least 0.99                 1.0                 bench run ``workload``, commit 28ce40b
``random_lookups_per_cycle``      reported                      0.9443              bench run ``random_addr``, commit 28ce40b
``idle_latency_cycles``           at most 8                     7                   bench run ``idle_latency``, commit 28ce40b
worst setup and hold slack        not negative                  +24.9 and +4.3 ps   ``signoff`` slack, r11
insertion delay at SS             at most 350 ps                309.0 ps            ``scripts/clock_report.tcl``, r11
skew                              at most 80 ps                 60.4 ps             ``scripts/clock_report.tcl``, r11
clock slew at SS                  at most 60 ps                 50.0 ps             ``scripts/clock_report.tcl``, r11
SLVT share                        at most 32%                   20.9%               final database, r11
static IR drop, VDD and VSS       at most 21 mV                 9.95 mV on VDD      ``signoff`` ir, r11
power at the workload's activity                                58.8 mW             ``signoff`` power, r11
================================  ============================  ==================  ==============================================
