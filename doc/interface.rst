Interface of sf_slice
=====================

The slice has three interfaces: the request and response channel of the home node on the west edge, the probe link on the east edge, and the register port on the south edge. Scan and the static slice number complete the port list. Every signal is active high unless its name ends in ``_n``. All ``hn_*`` and ``prb_*`` signals are sampled and launched on the rising edge of ``clk_core``, and all ``cfg_*`` signals on the rising edge of ``clk_cfg``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - description
   * - ``clk_core``
     - 1
     - in
     -
     - core clock, 1066.7 MHz
   * - ``rst_core_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``clk_cfg``
     - 1
     - in
     -
     - register port clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_cfg_n``
     - 1
     - in
     - async
     - register port reset, active low
   * - ``slice_id``
     - 3
     - in
     - static
     - number of this slice, carried in probes and checked in acknowledgments
   * - ``hn_req_valid``
     - 1
     - in
     - ``clk_core``
     - request valid
   * - ``hn_req_ready``
     - 1
     - out
     - ``clk_core``
     - request accepted when high together with ``hn_req_valid``
   * - ``hn_req_data``
     - 64
     - in
     - ``clk_core``
     - request, see `Requests`_
   * - ``hn_rsp_valid``
     - 1
     - out
     - ``clk_core``
     - response valid, one cycle per response
   * - ``hn_rsp_data``
     - 48
     - out
     - ``clk_core``
     - response, see `Responses`_
   * - ``prb_tx_valid``
     - 1
     - out
     - ``clk_core``
     - probe flit valid
   * - ``prb_tx_data``
     - 64
     - out
     - ``clk_core``
     - probe flit, see `Probe link`_
   * - ``prb_tx_credit``
     - 1
     - in
     - ``clk_core``
     - one probe credit for each cycle in which it is high
   * - ``prb_rx_valid``
     - 1
     - in
     - ``clk_core``
     - acknowledgment flit valid
   * - ``prb_rx_data``
     - 64
     - in
     - ``clk_core``
     - acknowledgment flit
   * - ``prb_rx_credit``
     - 1
     - out
     - ``clk_core``
     - one acknowledgment credit for each cycle in which it is high
   * - ``cfg_req``
     - 1
     - in
     - ``clk_cfg``
     - register access request level
   * - ``cfg_write``
     - 1
     - in
     - ``clk_cfg``
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - 16
     - in
     - ``clk_cfg``
     - byte address of the register
   * - ``cfg_wdata``
     - 32
     - in
     - ``clk_cfg``
     - write data
   * - ``cfg_ack``
     - 1
     - out
     - ``clk_cfg``
     - access done level
   * - ``cfg_rdata``
     - 32
     - out
     - ``clk_cfg``
     - read data, valid while ``cfg_ack`` is high after a read
   * - ``scan_en``
     - 1
     - in
     - static
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - 8
     - in
     - ``clk_core`` (7 on ``clk_cfg``)
     - scan chain inputs
   * - ``scan_out``
     - 8
     - out
     - ``clk_core`` (7 on ``clk_cfg``)
     - scan chain outputs, driven low in the RTL and by the chains after scan insertion

Clocks and port timing
----------------------

In release 2.0 ``clk_core`` runs at 1066.7 MHz, a period of 937.5 ps, where release 1.x ran it at 1.0 GHz. ``clk_cfg`` runs at 100 MHz, asynchronous to ``clk_core``, and scan shifts at 100 MHz on both clocks. The delays outside the slice are budgeted as follows. Each counts from the mean arrival of the port's clock at the slice's registers, and every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - delay outside the slice
   * - ``hn_*``
     - ``clk_core``
     - 400 ps
   * - ``prb_*``
     - ``clk_core``
     - 550 ps
   * - ``cfg_*``
     - ``clk_cfg``
     - 4 ns
   * - ``scan_in``, ``scan_out``
     - shift, 100 MHz
     - 4 ns

The budgets are those of release 1.x, because they come from the fabric's wires and not from its clock. The paths from ``rst_core_n``, ``rst_cfg_n`` and ``slice_id`` to the registers that they reach are bounded to one ``clk_core`` period from the pin, 937.5 ps where release 1.x had 1 ns, and have no hold check. Nothing else changes at the ports. The register map, the latencies, the order rules and the reset lengths below are those of release 1.1, counted in cycles, so every count of ``clk_core`` cycles takes 6.25% less time than in release 1.x.

Addressing
----------

The slice receives the 33-bit line address inside the slice. Lines are 128 bytes and hold four 32-byte sectors.

.. list-table::
   :header-rows: 1

   * - line address bits
     - meaning
   * - 0
     - bank
   * - 8:1
     - set within the bank
   * - 32:9
     - tag

Agents are numbered 0 to 3 (CPU clusters), 4 (GPU) and 5 (coherent I/O). A presence vector has 24 bits, and bit ``4*a + s`` stands for agent ``a`` and sector ``s``.

Requests
--------

A request is transferred in a cycle in which ``hn_req_valid`` and ``hn_req_ready`` are both high. ``hn_req_data`` must be stable while ``hn_req_valid`` is high and ``hn_req_ready`` is low, and ``hn_req_valid`` must not fall before the transfer.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - values
   * - 63:61
     - opcode
     - 0 read shared, 1 read unique, 2 eviction notice, 3 to 7 reserved
   * - 60:58
     - agent
     - 0 to 5, 6 and 7 reserved
   * - 57:54
     - sector mask
     - the touched sectors, nonzero
   * - 53:42
     - transaction ID
     - any value, returned in the response
   * - 41:33
     - reserved
     - must be zero
   * - 32:0
     - line address
     - see `Addressing`_

A request with a reserved opcode, agent 6 or 7, a zero sector mask or a nonzero reserved field is rejected. It is answered with status rejected and leaves the arrays, the back-invalidation queue and the registers unchanged.

Responses
---------

Every accepted request, rejected ones included, gets exactly one response. ``hn_rsp_valid`` is high for one cycle per response, and the home node must take it in that cycle, because the channel has no ready signal. Responses carry the transaction ID and may return out of order across banks. Responses of one bank leave in the order in which that bank read its requests.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - values
   * - 47:36
     - transaction ID
     - copied from the request
   * - 35:33
     - opcode
     - copied from the request
   * - 32:31
     - status
     - 0 hit, 1 miss, 2 untracked, 3 rejected
   * - 30
     - victim queued
     - 1 when this lookup put a victim into the back-invalidation queue
   * - 29:27
     - way
     - hit way, or the allocated way of a read miss, else 0
   * - 26:24
     - sharers
     - number of agents with any presence bit in the line after the update, 0 to 6
   * - 23:0
     - presence
     - see below

Outcome of each request, where *others* means the presence bits of every agent other than the requester in the touched sectors, taken before the update:

.. list-table::
   :header-rows: 1

   * - request
     - line state
     - status
     - presence field
     - update
   * - read shared
     - hit
     - hit
     - others
     - the requester's bits in the touched sectors are set
   * - read unique
     - hit
     - hit
     - others
     - the requester's bits are set, every other agent's bits in the touched sectors are cleared
   * - read shared or unique
     - miss
     - miss
     - 0
     - a way is allocated with the tag, valid and the requester's bits; a valid victim goes to the back-invalidation queue
   * - eviction notice
     - hit
     - hit
     - others
     - the requester's bits in the touched sectors are cleared; the valid bit is cleared with the last presence bit
   * - eviction notice
     - miss
     - miss
     - 0
     - none
   * - any
     - uncorrectable error in the row
     - untracked
     - every agent other than the requester, in the touched sectors
     - none, the row is not written
   * - any
     - field check failed
     - rejected
     - 0
     - none

The way, sharers and victim queued fields are 0 for untracked and rejected responses and for an eviction notice that misses.

Victim choice
~~~~~~~~~~~~~

A read that misses allocates an enabled way of the set. It takes the lowest-numbered invalid enabled way. When every enabled way is valid it takes the enabled way with the fewest sharers (agents with any bit set), and among those the first at or after the bank's rotating pointer, counting upwards and wrapping from 7 to 0. The pointer of a bank is 0 after the core reset and advances by one at every allocation. Disabled ways are never allocated, but they are still looked up, hit and updated.

Probe link
----------

A valid victim enters the back-invalidation queue with its line address and its 24 presence bits. The queue sends one probe to each agent with a presence bit set, carrying that agent's sectors, and the entry retires when every probed agent has acknowledged. The transmitter starts with no credits after reset, gains one for each cycle in which ``prb_tx_credit`` is high, and spends one for each probe. The network gives the slice at most 255 probe credits that it has not spent. Probes of one entry, and of different entries, may leave in any order.

.. list-table::
   :header-rows: 1

   * - bits
     - probe field (``prb_tx_data``)
     - acknowledgment field (``prb_rx_data``)
   * - 63:61
     - target agent
     - acknowledging agent
   * - 60:58
     - slice ID
     - slice ID
   * - 57:53
     - queue entry index
     - queue entry index, copied from the probe
   * - 52:49
     - the agent's sectors of the line, nonzero
     - reserved, zero
   * - 48:33
     - reserved, driven zero
     - reserved, zero
   * - 32:0
     - line address
     - reserved, zero

The receiver grants eight acknowledgment credits. After initialization it owes the network eight credits, and it returns one for each acknowledgment that arrives, in the next cycle, because the queue takes one acknowledgment in every cycle. ``prb_rx_credit`` is high in every cycle in which an acknowledgment arrived in the cycle before or an initial credit is still owed, and an acknowledgment that arrives during the initial credits only delays the last of them. The network sends an acknowledgment only against a credit. An acknowledgment is dropped and counted in ``ACK_DROPPED`` when its slice ID differs from ``slice_id``, its entry index names a free entry or an entry whose probe to that agent is not outstanding, its agent is 6 or 7, or any reserved bit is set. A probe is outstanding from the first edge after the one that launches its flit on ``prb_tx_*`` until its acknowledgment is taken. A dropped acknowledgment still returns its credit.

The network returns probe credits only after it has seen the slice's first ``prb_rx_credit`` pulse, so that no credit is lost while the slice is in reset or initializing.

Full rate on the link
~~~~~~~~~~~~~~~~~~~~~

Under address-uniform traffic nearly every lookup misses a full set and queues a victim with one sharer, so the link must carry one probe and one acknowledgment per cycle. A queue entry is reserved when its lookup is loaded into the bank's issue register, at the edge before its read and four cycles before the victim is queued, whichever slot parity the lookup arrived in, and stays busy until its last acknowledgment is taken. One lookup per cycle is therefore sustained while the probe round trip, from the probe flit leaving the slice to its acknowledgment flit arriving, is at most ``BIQ_DEPTH`` minus 8 cycles, and while the acknowledgment credit loop, from the arrival of an acknowledgment to the arrival of the acknowledgment that spends the credit it returned, is at most 8 cycles (the slice's own turnaround of one cycle included, so the network's part is at most 7). The network must also return at least one probe credit per cycle on average. Longer round trips lower the rate in proportion, and never stop the slice.

Rules for the home node, the agents and the network
---------------------------------------------------

The slice depends on the following rules. The testbench's models follow them, and the message model checks them.

.. list-table::
   :header-rows: 1

   * - rule
     - statement
   * - acknowledge every probe
     - An agent acknowledges every probe, whether or not it holds the line, and waits for nothing but the cases below.
   * - fill in flight
     - An agent with reads of the probed line outstanding acknowledges after the fills of every such read whose response the home node has already received have landed, and the probed sectors are dropped as they land. Reads whose response has not been received do not delay the acknowledgment. The agent sends no new read of the line before it has acknowledged.
   * - read held in the slice
     - An agent whose outstanding reads of the probed line all lack a response at the home node drops the probed sectors and acknowledges at once. The home node answers the agent's question whether a response has arrived. The fill that follows installs only the sectors that the new lookup has recorded. Where one read has been answered and another is held, the rule above applies.
   * - modified data first
     - An agent that holds modified data of a line sends no acknowledgment, eviction notice or read of that line until the home node has accepted the data. The home node orders such data ahead of later reads of the line, and accepts it even while a lookup of the line is held in the slice.
   * - eviction before read
     - An agent sends no read of a sector until its eviction notice for that sector has been answered, so a notice and a later read of the same agent never pass each other. It sends no eviction notice for a line while it has a read of that line outstanding.
   * - point-to-point order
     - Fills and invalidations from the home node to one agent arrive in the order sent, and so do one agent's modified data and invalidation responses to the home node.
   * - fabric reset
     - ``rst_core_n`` is asserted together with the resets of the home node, the probe network and every agent's coherent cache, so no agent holds a line and no acknowledgment is outstanding across it.
   * - credits after reset
     - The network returns probe credits only after the first ``prb_rx_credit`` pulse that follows the end of ``rst_core_n``.
   * - response room
     - The home node can take a response in every cycle.

Order
-----

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - two requests to the same set, eviction notices included, accepted on any two edges
     - performed and answered in arrival order; the second reads the set after the first has written it back
   * - two requests to the same line
     - as for the same set
   * - a rejected request and any other request
     - free; a rejected request needs no queue entry and does not wait for requests to its set
   * - requests to different sets of one bank
     - free; a later request may pass one that is held
   * - requests to different banks
     - free; each bank answers in the order in which it reads
   * - a request whose line is in the back-invalidation queue
     - held until that entry retires, then performed as a miss; later requests to the same set wait behind it, requests to other sets pass it
   * - an eviction notice and lookups waiting for a queue entry
     - the notice needs no entry and passes lookups to other sets; it keeps its order against requests to its own set
   * - an acknowledgment and a probe of the same entry
     - the probe always leaves first, since the acknowledgment copies its entry index
   * - an acknowledgment and a lookup of the victim's line
     - the lookup is held until the last acknowledgment retires the entry
   * - a register write of a way disable mask and a lookup
     - the new mask applies to lookups read at least three ``clk_core`` cycles after the write completes on the core side; which of the lookups in flight at that time see it is free
   * - a register access and ``rst_core_n``
     - an access made during the core reset or initialization is performed after initialization ends; an access in flight when the core reset starts is either performed before it, when a write is then cleared by the reset, or performed after initialization
   * - a register write that clears a counter or a last-error register, and an event of that register in the same cycle
     - the event is counted or recorded after the clear
   * - a write of ``BIQ_LEVEL``
     - the high-water mark takes the occupancy of that cycle
   * - a write of ``ERR_INJECT`` and the write-back that applies the previous injection, in the same cycle
     - the write wins, and the new setting stays armed
   * - a read of ``ERR_INJECT`` performed within two ``clk_core`` cycles after the write-back that applies its setting
     - free; the read may still return the armed bit set
   * - a register read and a core reset that starts while its acknowledgment is high
     - the read may complete with the value read before the reset, or it is performed again after initialization
   * - a register access and ``rst_cfg_n``
     - ``cfg_ack`` stays low during the reset; a write in flight may or may not take effect; the next access starts only after the core side has lowered its acknowledgment

Register port
-------------

The port is a four-phase handshake. The requester raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable, the slice raises ``cfg_ack`` when the access is done, with ``cfg_rdata`` valid for a read, the requester lowers ``cfg_req``, and the slice lowers ``cfg_ack``. The fields must stay stable while ``cfg_req`` is high. A new access may start once ``cfg_ack`` is low. A read of an unmapped address returns 0, and a write to it has no effect. Both are acknowledged.

All registers are 32 bits wide, live in the ``clk_core`` domain and are cleared by ``rst_core_n``. Unused bits read as 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x00
     - ``SLICE_INFO``
     - read
     - 2:0 ``slice_id``, 12:8 ``BIQ_DEPTH``, 16 initialization done
   * - 0x04
     - ``WAY_DISABLE0``
     - read, write
     - 7:0 disabled ways of bank 0; a write whose bits 7:0 are all ones is refused, leaves the mask unchanged and sets ``STATUS`` bit 0
   * - 0x08
     - ``WAY_DISABLE1``
     - read, write
     - 7:0 disabled ways of bank 1, refused in the same way
   * - 0x0C
     - ``STATUS``
     - read, write 1 to clear
     - 0 a way disable write was refused, 1 a corrected error was counted, 2 an uncorrectable error was counted (bits 1 and 2 from release 1.1)
   * - 0x10
     - ``ERR_INJECT``
     - read, write
     - 0 armed, 1 bank, 2 array (0 tag, 1 presence), 5:3 way, 10:6 first bit, 15:11 second bit, 16 flip the second bit too
   * - 0x20, 0x24, 0x28, 0x2C
     - ``ECC_COUNT`` of bank 0 tag, bank 0 presence, bank 1 tag, bank 1 presence
     - read, write clears
     - 15:0 corrected errors, 31:16 uncorrectable errors, each saturating at 0xFFFF
   * - 0x30, 0x34, 0x38, 0x3C
     - ``ECC_LAST`` in the same order
     - read, write clears
     - 7:0 set, 10:8 way, 16:11 syndrome, 17 uncorrectable, 31 valid
   * - 0x40
     - ``BIQ_LEVEL``
     - read, write clears the high-water mark
     - 7:0 entries that hold a victim (reservations are not counted), 15:8 high-water mark, the highest value of bits 7:0 since the mark was cleared, the present one included
   * - 0x44
     - ``ACK_DROPPED``
     - read, write clears
     - 15:0 dropped acknowledgments, saturating

Error injection applies to the first write-back of the chosen array in the chosen bank whose write register is loaded at least two ``clk_core`` cycles after the write of ``ERR_INJECT`` completes on the core side. A write-back loaded earlier may or may not be injected. When both bit positions are equal and bit 16 is set, one bit is flipped. The bit positions count within the 31-bit tag entry or the 30-bit presence entry of the chosen way, check bits included, and a position beyond the entry flips nothing. When the write-back happens the armed bit clears. An initialization write is never injected.

ECC counters count entries. A row in which two entries are corrected adds two. The last error fields record the last entry counted, an uncorrectable one taking precedence over corrected ones of the same row.

``STATUS`` bits 1 and 2 summarize the four ``ECC_COUNT`` registers, so that an error handler reads one register for the slice. Bit 1 is set by every corrected error that any of the counters counts, and bit 2 by every uncorrectable one, a count that finds its counter saturated at 0xFFFF included. Clearing an ``ECC_COUNT`` register leaves them as they are. Writing 1 to a bit of ``STATUS`` clears it. When a clearing write and a newly counted error of that kind take effect at the same ``clk_core`` edge, the bit stays set, so that no error goes unreported. Bit 0 behaves in the same way towards a refused way disable write. ``rst_core_n`` clears the three bits, and bits 31 to 3 read 0. Release 1.0 has bit 0 alone.

Resets
------

Both resets are asynchronous inputs, synchronized in their own domain and applied synchronously.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - effect
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles
     - clears pipelines, bank queues, the back-invalidation queue, credits and registers; afterwards the arrays are written with invalid entries in 256 cycles, during which ``hn_req_ready`` stays low, ``prb_rx_credit`` is not pulsed and register accesses wait
   * - ``rst_cfg_n``
     - 4 ``clk_cfg`` cycles
     - clears the register port side of the handshake; ``cfg_ack`` stays low

``hn_req_ready`` is low from the first ``clk_core`` edge at which the synchronized core reset is seen until initialization ends, 256 to 270 cycles after ``rst_core_n`` rises. A request offered in the first cycle after that is accepted. The two resets may be asserted in any order and at any time.

Error handling
--------------

Every entry is checked by its SEC-DED code on every lookup. A single-bit error is corrected, counted, and the corrected row is written back. A double-bit error in any entry of the row makes the response untracked and leaves the row unchanged, so every later lookup of that set is untracked until the next core reset.
