Design review of sf_slice
=========================

The plan was reviewed against the requirements before design work started. The review worked concrete cases through the plan and recomputed its budgets. Each row gives a failing case that was shown, the fix that the specification now carries and the test, run or check that covers it. Later findings of the testbench and the models are listed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 32 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - In a set of one-sharer lines, line L has just been allocated for agent 1 and is chosen as a victim while its fill is still on the way. Agent 1 acknowledges at once, the entry retires, and the fill then installs L with no presence bit.
     - An agent with a read of the probed line outstanding, already answered by the slice, acknowledges after the fill has landed and the probed sectors are dropped. Fills do not wait on the slice, and the invariant counts fills on the way.
     - ``model/sf_messages.m`` with fills in flight, switch ``RULE_FILL_IN_FLIGHT``. The testbench's agents follow the rule and the scoreboard checks the invariant (``random_mix``, ``same_set``).
   * - R2
     - serious
     - With ties broken by the lowest way, misses X, Y and Z to a full set of one-sharer lines each evict the line that the previous miss brought in. Way 0 thrashes and ways 1 to 7 are not replaced.
     - Ties are broken by a rotating pointer per bank, advanced at every allocation.
     - ``same_set`` (victims move across ways)
   * - R3
     - serious
     - Uniformly random line addresses load each bank to its full capacity. A cycle model gives 0.89 lookups per cycle with four-entry bank queues, and a testbench that alternates banks would report 1.0 and hide it.
     - Address-uniform traffic is read as the requirements derive it, with banks alternating, and measured as ``lookups_per_cycle``. A random-address run reports ``random_lookups_per_cycle`` beside it. Bank queues are eight deep (about 0.94 with random addresses).
     - ``workload`` (goal at least 0.99), ``random_addr``
   * - R4
     - serious
     - Probes carried only the line address inside the slice. Two slices that victimize the same local line send identical probes, agents cannot rebuild the physical address, and the acknowledgment cannot be routed back.
     - Static input ``slice_id``, carried in every probe and checked in every acknowledgment. An acknowledgment for another slice is dropped and counted.
     - The scoreboard checks ``slice_id`` in each probe in every run. ``regs`` sends acknowledgments with another slice number and checks ``ACK_DROPPED``.
   * - R5
     - minor
     - A read unique hit clears the other agents' bits at E5 while the home node's invalidations are still in flight, which broke the stated invariant.
     - The invariant also counts the home node's outstanding invalidations.
     - ``model/sf_messages.m`` (invariant, all rules on)
   * - R6
     - minor
     - With the queue full, an eviction notice waits behind lookups on the request channel, and letting it pass a same-set lookup would break same-set order.
     - Eviction notices keep same-set order and pass only lookups to other sets. The queue's progress does not depend on them.
     - ``model/sf_pipeline.m``, switch ``RULE_NOTICE_KEEPS_SET_ORDER``, and ``biq_full``
   * - R7
     - minor
     - A request with a zero sector mask allocated a valid entry with no presence bit, or queued a victim for nothing.
     - A zero sector mask is rejected.
     - ``random_mix`` (field-check rejections)
   * - R8
     - serious
     - A core reset cleared every entry while agents kept their lines. A later read unique misses and nobody is probed, and a late acknowledgment could retire a new entry.
     - ``rst_core_n`` is the coherent fabric's reset, asserted with the resets of the home node, the network and every agent's coherent cache.
     - ``resets`` (the agent and network models are reset too)
   * - R9
     - serious
     - The network returns probe credits on the edge after reset, while the slice's reset synchronizer still clears its counter. With two credits the transmitter stays at zero and the queue does not drain.
     - The network returns probe credits only after the slice's first ``prb_rx_credit`` pulse.
     - ``resets``, ``biq_full`` (credits returned as early as the rule allows)
   * - R10
     - serious
     - With all eight ways disabled, a miss is answered untracked and not recorded. Once the ways are enabled again, another agent's read unique misses and the first agent is not probed.
     - A write that would disable all eight ways of a bank is refused and flagged. Untracked responses come only from uncorrectable rows.
     - ``way_disable``
   * - R11
     - serious
     - A synchronous reset cannot reach a register group whose clock gate is closed. From a random power-up state, queue entries stay valid and hold lines, and phantom acknowledgments over-return credits.
     - Every clock gate's enable includes the synchronized reset.
     - ``scripts/reset_xcheck.py`` on the RTL and the final netlist, and ``signoff`` gatesim from random and all-ones starts (24 of 24 items) in the whole sign-off run r08 (23db8c0), pass
   * - R12
     - serious
     - A register access deferred by the core's initialization is performed while ``rst_cfg_n`` changes its fields, so an arbitrary register gets arbitrary data.
     - The port side holds the forwarded fields in a register that ``rst_cfg_n`` does not clear, loaded only when a new access starts with both handshake levels low.
     - ``reset_cfg_xfer``
   * - R13
     - serious
     - The eight macro clock pins (25 fF each) hung on the trunk load it with about 255 fF. The macros arrive at 150 to 240 ps and the registers near 360 ps at SS, a skew of about 210 ps and an insertion delay of 360 ps.
     - Each macro clock pin has a leaf buffer at the register leaves' depth, and the trunk is driven from the middle of the core.
     - ``scripts/clock_report.tcl`` over every sink, macro pins included, one corner a session: run on the tree stage of r07 (macro pins 8 of 8 on the tree, skew 50.1 ps at SS, placement estimate); on r11's final database (bd29459) skew 60.4 ps at SS, 48.5 at TT, 43.0 at FF, insertion 309.0 ps at SS, pass
   * - R14
     - serious
     - Bump columns given wholly to one net leave VSS with two columns. A mesh model gives 25.8 mV on VSS against the 21 mV limit.
     - Checkerboard sites, with VDD and VSS M7 straps through every site column (six of each in ``scripts/power_grid.tcl``).
     - ``signoff`` ir on both nets, with the sites as feed points: VDD 1.42% (9.95 mV), VSS 1.51% (10.5 mV) on r08's final database in the whole sign-off run (23db8c0), pass
   * - R15
     - minor
     - An ``ICGx1`` reaches the 60 ps clock slew limit at about ten flip-flops, far below a 124-bit stage.
     - Gates are sized up or followed by a buffer level inside the insertion budget.
     - ``scripts/clock_report.tcl`` at every clock-tree pin and ``signoff`` clocks: r07 (3b088c4) missed at 41 to 66 register clock pins on a few leaf nets (87.7 ps at SS); with the ECO's leaf groups, r11 (bd29459) reads 50.0 ps at SS and clocks passes 16 of 16, pass
   * - R16
     - serious
     - Agent 0 holds sector 0 of line L and reads sector 1. Before that read issues, a miss in the same set evicts L and probes agent 0. The slice holds the read until the entry retires, agent 0 waits for the fill before it acknowledges, and the fill needs the held lookup's response. The system deadlocks.
     - Under the rule read held in the slice, the agent asks the home node whether the slice has answered its read. If not, it drops the probed sectors and acknowledges at once. Otherwise it waits for the fill.
     - ``model/sf_messages.m``, switch ``RULE_READ_HELD``, which shows the deadlock and its removal. The testbench's agents follow the rule (``same_set``, ``random_mix``).
   * - R17
     - serious
     - Agent 0 has written sector 0 of L after a read unique. L is evicted and agent 0 probed, and its acknowledgment arrives before its data. The entry retires, agent 1's held read misses, and the home node reads stale memory.
     - Under the rule modified data first, the agent acknowledges only after the home node has accepted its data, which is ordered ahead of later reads of the line. The home node accepts such data while a lookup of the line is held.
     - ``model/sf_messages.m`` data check, switch ``RULE_DATA_FIRST``. The testbench has no data model.
   * - R18
     - serious
     - No rule keeps an eviction notice ahead of the same agent's next read. A home node that forwards the read first lets the notice clear the presence bit that the read has just set, and the sector is held untracked.
     - Under the rule eviction before read, an agent sends no read of a sector until its notice for that sector has been answered.
     - ``model/sf_messages.m`` with a reordering home node, switch ``RULE_EVICT_BEFORE_READ``. The testbench's agents follow the rule.
   * - R19
     - serious
     - One lookup per cycle rested on an unstated acknowledgment time and a four-credit receiver. With uniform tags each cycle needs a queue entry and an acknowledgment. An entry is reserved about four cycles before its victim is queued, so 24 entries allow a round trip of about 20 cycles at most (12 with 16), and four credits over an eight-cycle credit loop allow only 0.5 acknowledgments per cycle.
     - The interface specification states the full-rate condition. The probe round trip is at most ``BIQ_DEPTH - 8`` cycles, which also leaves four cycles for probe issue and acknowledgment intake, and the credit loop is at most 8 cycles with eight acknowledgment credits, each returned in the cycle after its acknowledgment arrives. The workload run uses these latencies.
     - ``workload``
   * - R20
     - minor
     - The clock slew limit was set at registers at the typical corner. The tree must meet it at the slow corner and at every clock-tree pin, buffers and clock gates included, so a tree built to the plan fails at sign-off.
     - 60 ps at SS on every clock-tree pin. The clock gate fanout and the insertion budget are derived from SS figures.
     - ``scripts/clock_report.tcl`` at every clock-tree pin: run on the tree stage of r07 (45.1 ps at SS, placement estimate) and on r06's routed database (198 ps on the unrepeated trunk, missed); on r07's final database 87.7 ps at 66 leaf pins at SS, missed; on r11's final database (bd29459) 50.0 ps at SS over 10,318 ``clk_core`` tree pins, pass
   * - R21
     - serious
     - A register write performed just before ``rst_core_n`` and then cleared by it still raised ``cfg_ack``. This broke the earlier promise of the Order table that such an access is performed after initialization. Found by the ``resets`` run.
     - The interface specification gives both outcomes. An access in flight at a core reset is performed either before it, when a write is then cleared, or after initialization. ``sf_regs`` keeps its read data through a core reset, so a read cut short by the reset returns the value read.
     - ``resets``
   * - R22
     - minor
     - Under the narrower rule modified data first, an eviction notice or a read of the same agent could overtake its modified data, and a later fill came from stale memory. Found by ``model/sf_messages.m``.
     - Modified data first is widened. The agent sends no acknowledgment, eviction notice or read of the line until the home node has accepted its data.
     - ``model/sf_messages.m``, switch ``RULE_DATA_BEFORE_REQUEST``
   * - R23
     - serious
     - The full-rate arithmetic counted four cycles from reservation at E1 to the queued victim. A lookup that waits a cycle for its bank's read slot would take five, and at a round trip of ``BIQ_DEPTH - 8`` the rate would fall to 28/29.
     - The entry is reserved when the lookup enters the issue register, at the edge before its read, so the time to the queue is four cycles in both slot phases. The documents now say so.
     - ``workload``, measured in both slot phases
   * - R24
     - serious
     - An agent with one read of the probed line answered and its fill in flight, and a second read of the line held in the slice, met two rules at once. Acknowledging at once for the held read let the answered read's fill install an untracked sector.
     - Fill in flight takes precedence: the agent waits for the fills of every answered read of the line, drops the probed sectors as they land, and then acknowledges. Reads not yet answered do not delay it.
     - ``model/sf_messages.m``, switch ``RULE_ANSWERED_FILLS_FIRST``, and the two-read case in ``same_set``
   * - R25
     - minor
     - The interface said that error injection applies to the next write-back, while the armed bit reaches the bank a cycle after the fields, so a write-back loaded right after the register write is not injected.
     - The interface gives the window: the first write-back loaded at least two cycles after the write, earlier ones free. Equal bit positions flip one bit.
     - ``ecc``
   * - R26
     - minor
     - The initial eight credits and the credits returned for early acknowledgments share one wire, so an acknowledgment during the initial credits could lose one.
     - The receiver keeps a count of owed credits and pulses while any is owed, so an early acknowledgment only delays the last initial credit. The interface states it.
     - ``regs``, acknowledgment during the initial credits
   * - R27
     - minor
     - The conflict tracker's window was stated only as busy from E2 to E7, which does not say which stages a candidate must be compared with in each slot phase.
     - The specification states that the issue register is loaded only at the edge before a read edge R, when the requests read at R - 2 and R - 4 are the only ones between read and write.
     - ``same_set``, same-set pairs on consecutive edges at both parities
   * - R28
     - minor
     - A read whose acknowledgment a core reset cut short might be performed again after initialization while ``cfg_ack`` is high, so ``cfg_rdata`` could change under the requester.
     - No fault: the port side lowers its request level when it sees the acknowledgment and loads ``cfg_rdata`` into a ``clk_cfg`` register at that moment, so the core does not perform the read again.
     - ``resets``, ``reset_cfg_xfer``

The plan carried the fixes of R1 to R15 when the design started. R16 to R20 were found in a later reading of the plan, and their fixes are in the interface specification (R16 to R19) and in the clock tree plan of the specification (R20). R21 was found by the testbench and R22 by the message model, and their fixes are in the interface specification. R23 to R28 come from a review of the implementation's changes to the plan, made on the documents alone; R28 held. The last column names testbench runs as ``design.json`` lists them, the models with the switch that turns a rule off, and the project's scripts. Checks marked planned, being written or not yet run have not been run on this design.

Closure review
--------------

A review of runs r07 to r11 found eight weaknesses in the closure of the block. Each is fixed at the stage that causes it, or listed with its reason. The run that shows each fix is named, with its record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 40 25

   * - id
     - finding
     - cause and fix
     - run
   * - C1
     - The clock slew limit was met only by the ECO, which cut 11 leaves into 34 twins and upsized two split buffers (r08, 13 tree nets over the ECO's 50 ps target, up to 87.7 ps).
     - Routed leaves of 25 to 35 flip-flops read up to 2.3 times their estimate, and every leaf of fewer than 25 read 40 ps or less. Leaves now take at most 24 flip-flops within 25 um, each level is sized to a target that leaves room for what routing added to it in r08, and clock gates whose splits spread wider than 50 um are cloned. In r14 every tree pin of the routed database meets 60 ps at SS before the ECO (worst 52.5 ps), and the ECO splits the two leaves over its own 50 ps target. Both are leaves of 19 flip-flops that BUFx24 could not bring under the 28 ps leaf target on the estimate.
     - r13, r14
   * - C2
     - A net of the ``scan_en`` tree read 0.593 ns routed after ``repair_design`` had added wire buffers to a root that drove 25 middle buffers across the die (r08).
     - The tree stage builds branch levels in threes above the middles and repeaters from the port, and sizes the tree to 150 ps with its case analysis lifted. The tree reads 111 ps at the tree stage, and no ``scan_en`` net is over the limit when routed.
     - r13, r14
   * - C3
     - Global route dropped the trunk's rule from five nets (GRT-0273) after 250 extra iterations, which took about 27 minutes of the route stage.
     - The trunk's pins stood under M6 strap pairs and in M7 strap columns, where the router read the rule's double spacing on M7 as about 200 tracks of demand. Trunk cells now stand in the gaps between the pairs and clear of the columns, the middle drivers 4 um apart, the trunk row at least 4 um below the macro row, and M5 is open to the trunk's vertical runs. Global route keeps the rule on every trunk net with no overflow after one extra iteration, and the route stage takes 3,000 s against 5,021 s in r08. Release 1.x did not reserve the trunk's tracks ahead of signal routing, because global route kept the rule without it. Release 2.0 routes the trunk alone in a first session, and the signal nets around its wires (r21).
     - r13, r14
   * - C4
     - The tree stage of r07 added 5,289 hold buffers, about 11% of the standard cells.
     - Counted by path class in r11's final database (``scripts/hold_classes.tcl``): 2,778 on scan inputs between leaves, 2,507 functional, 603 at ports and none on scan inputs within a leaf, 5,888 in all and 429.2 um2. The chains are restitched after the tree (``scripts/scan_restitch.tcl``) so that the flip-flops of a leaf follow each other and the hops between leaves need the least hold delay, with the stripes, lengths, ``clk_cfg`` chain and synchronizer order kept. In r14 the final database holds 2,996 hold buffers (112 on scan inputs between leaves), 218.4 um2, and equivalence, the scan shift and gate-level simulation pass.
     - r14
   * - C5
     - The routed database of r08 read -19.0 ps of setup at SS, which the ECO repaired. The ECO's log gave 0.0 ps where sign-off gave +24.9 ps.
     - Seven of r08's ten worst routed paths start at ``u_bank1.victim_valid``, an SDFHx1 on a 77 um net, and the worst runs over long nets behind x2 drivers. Each lost 6.5 to 36 ps between the global-route estimate and extraction, because the extracted capacitance of such nets is 14 to 33% above the estimate. Global route now repairs setup to 20 ps over the limit. The routed database of r14 reads -13.3 ps at the ECO's extraction, so the class is reduced and not removed, and the ECO still repairs it. The ECO's 0.0 ps was a figure clipped at zero: its timer read +14.7 ps on r11 against sign-off's +24.9 ps, with the same derates and corners, because the flow's extraction gives 5.7% more capacitance than sign-off's. The flow repairs on its own, more pessimistic figure, and sign-off's figure is the one of record. The ECO's log now gives signed slacks.
     - r08, r11, r13, r14
   * - C6
     - Sign-off counts 11 exceptions over 1,156 of 37,288 timed endpoints, which the documents did not account for.
     - The constraints section of the specification gives each exception with the endpoints that it covers (586 in ``func`` and 570 in ``shift``). The false paths from ``slice_id`` and on the scan ports rest on testbench assertions at every edge.
     - r11
   * - C7
     - Two of the 20 control-logic mutants survive, and one of the 30 of the whole design.
     - All three change no output, as the bench's notes show. The stronger form of the third (every rejected arrival held behind a busy set) is caught by a new part of ``same_set``.
     - bench
   * - C8
     - The tree, routing, ECO and finishing scripts repeated their library, corner, filler, antenna and extraction code.
     - ``scripts/libraries.tcl`` holds it, and ``scripts/scan_units.tcl`` the scan units and stripes that the stitch, the restitch and the floorplan check share. ``duplicates`` lists no pair among the stage scripts. The one pair that it still lists is the command-line boilerplate of two check scripts (``reset_xcheck.py`` and ``scan_shift.py``).
     - r14

Review of release 1.1
---------------------

The patch of release 1.1 and the ECO scripts were read against the interface specification by a reviewer who did not write them, looking for faults in the order rule, the reset and the scan chains. The reviewer also ran a lockstep unit test of the patched ``sf_regs`` against release 1.0's and a model of the specification (40,000 accesses with 2,696 and 1,915 clearing writes that met a corrected and an uncorrectable error at the same edge, 17,476 errors into a saturated counter, and no mismatch), a four-state simulation of ``STATUS`` after reset on three netlists, and SAT proofs of the patched netlist. No fault was found in the RTL. The rows give the faults in the tests, the records and the scripts.

.. list-table::
   :header-rows: 1

   * - row
     - failing case
     - severity
     - fix or reason
     - test or run
   * - E1
     - The first patch changed only ``rtl/sf_regs.sv``, and release 1.0's runs pass on RTL without bits 1 and 2, so the bench of the patched sources tested nothing of the change.
     - high
     - The patch brings the reference model and the ``ecc`` run to the new bits. A clear that wins over a counted error fails ``status_same_edge``, and a bit 2 that ignores a saturated counter fails ``status_saturated_count``.
     - bench ``ecc``, r16
   * - E2
     - The hand-off of release 1.1 rested on no finished sign-off, record or documents.
     - high
     - Run r16 is the release run of 1.1, with its record in ``runs/`` and ``runs/signoff.csv``, and the README, the interface specification and the integration notes describe 1.1.
     - r16
   * - E3
     - ``scripts/eco_patch.py`` matches nets by simulation. A decode of an address against 0xFF0C lies outside its patterns (buses carry numbers below 256), so a change there is missed, or a new net is matched to an old one without the term.
     - medium
     - ``make eco-prove`` proves the touched pins against the patched netlist with Yosys SAT, and ``make eco-prove-all`` proves every register input and output port, which finds a missed change. ``equiv`` of the ECO's configuration proves the final database against the patched netlist.
     - ``test-eco-prove``, r16
   * - E4
     - ``eco_patch.py`` never compared clock pins, so a register moved to another clock or gate gave an empty patch.
     - medium
     - Clock pins are compared, and a changed clock stops the ECO with a message. No case of a changed clock was run.
     - not run
   * - E5
     - Two new inverters read ``slice_id[1]`` and ``slice_id[2]`` on the port nets beside their input buffers, which changes the ports' load.
     - medium
     - A port is read behind its input buffer. In r16 both inverters read the buffers' outputs.
     - r16
   * - E6
     - A changed output port, a new gate whose output is not Y (a tie cell), an adder's CON or SN output, an ``assign`` statement or two changed sinks on one old net would break the scripts or edit the database wrongly.
     - low
     - Every output pin of a new gate is connected, CON and SN are outputs, and a changed output port or an ``assign`` stops the ECO with a message. The sweep works on net names. None of these cases arises in this ECO, and none was run.
     - not run
   * - E7
     - The log printed pointers for rewired instances. The ECO's count of rerouted nets (145) differs from sign-off's (210 in r16), and the ``[frozen]`` exceptions name generated gates.
     - low
     - The log gives names. Sign-off's count also holds the neighbours that the detailed router moved, and the goal's bound of 290 is twice the ECO's own count. The generated names follow from the synthesis of release 1.0, which ``make`` rebuilds exactly, so a new synthesis needs new exceptions.
     - r16
   * - E8
     - The ECO stage judges no timing and routes whole leaf nets again: ``clock_leaf_net955`` (23 to 25 sinks) and two ``scan_en`` leaves. Hold at ``u_regs.inject_armed_bit`` SI fell from 25.3 to 16.6 ps at FF in ``shift``.
     - low
     - The sign-off command's slack check is the ECO's timing check, and it passes in both modes at SS, TT and FF (r16: setup +14.1 ps against release 1.0's +14.3 ps, hold +6.3 ps in both).
     - r16

Review of the testbench at 937.5 ps
-----------------------------------

The testbench of release 1.1 was run at a 937.5 ps core clock before it is locked for release 2.0 (run r17). T1 is the fault that those runs found. The fix was then read against the order rules of the interface specification by a reviewer who did not write it. The reviewer ran the ``ecc`` run at seven periods from 0.9375 to 1.0 ns and at 1 ps and 1 fs resolution, every run finding the same edge, and ran five altered copies of ``sf_regs`` and the bench at both periods. T2 to T6 are the reviewer's findings. No fault was found in the prediction of the effect edge, in races between the bench's processes at one time step, or in the delays that remain in the bench, which are ``clk_cfg`` fractions or edge counts. ``STATUS`` bit 0 needs no same-edge check, because a refused way disable and a ``STATUS`` clear both come through the one register port and never meet at one edge.

.. list-table::
   :header-rows: 1

   * - row
     - failing case
     - severity
     - fix or reason
     - test or run
   * - T1
     - The ``ecc`` run failed 11 of 20 seeds at 0.9375 ns in ``status_same_edge`` and ``status_clear``. The bench counted the ``clk_core`` edges of a register write from the falling ``clk_cfg`` edge that raises it, while the port samples it at the next rising edge. Half a ``clk_cfg`` period held exactly 5 core edges at 1.0 ns and 5 or 6 by phase at 0.9375 ns.
     - high
     - The bench counts from the rising edge, with both periods and the ``clk_cfg`` low phase measured, and confirms the count at that edge. A whole ratio of the periods is moved 4 ps. Waits that stood for cycles count edges (e681543).
     - r17, ``ecc`` at both periods in ``design.json``
   * - T2
     - After e681543 a core reset that started between ``clk_core`` edges spanned eight edges but could be low for only 7.1 cycles (42 of 78 resets in ``resets`` seed 11 at 0.9375 ns), under the interface's minimum. Before it, an eight-cycle reset lasted 7.5 ns at 0.9375 ns while the clock ran at 0.938 ns, so one asserted within 4 ps after an edge spanned seven edges.
     - low
     - Each core reset starts a fraction of a cycle after a ``clk_core`` edge and ends at the same fraction after its last edge, the initial reset ends 0.8 of a cycle after its last edge, and both resets together start after a ``clk_core`` edge. The bench fails a core reset that is low for less than its cycles (``bench_reset_length``, 7dbf370).
     - r17, ``resets`` and ``reset_cfg_xfer`` at both periods
   * - T3
     - No run cleared ``ECC_LAST`` while an error was recorded at the same edge, so a copy in which the clear wins passed at both periods.
     - medium
     - The ``ecc`` run clears ``ECC_LAST`` with an uncorrectable error one edge after, at, and one edge before the clear's edge, and the record must stay in the first two. ``tests/cases/last_clear_wins.patch`` is a ``[[fault]]`` entry that the run catches at both periods (7dbf370).
     - r17, ``faults``
   * - T4
     - The bench takes the same edge of a clear and a counted error from the ``ECC_COUNT`` sweep, and judges ``STATUS`` against it. A copy in which both the ``ECC_COUNT`` and the ``STATUS`` clears win therefore passed at both periods. Each fault alone fails.
     - medium
     - Open. The interface specification gives no exact latency of a register write or of an error count, so a black-box bench cannot place the edge without the sweep. Stating one would bind the register path of release 2.0, which may need another stage at 937.5 ps.
     - not run as a fault
   * - T5
     - No run writes ``ERR_INJECT`` at the edge of the write-back that applies the previous injection, so a copy in which the write-back clears the armed bit over the write passed at both periods.
     - medium
     - Closed. With one tag error armed, the ``ecc`` run writes a double tag error to ``ERR_INJECT`` while the bank writes back a stream of rows every second cycle, the stream's start swept one edge at a time over seven offsets in each bank. The previous setting lands on the first write-back exactly when it is loaded at or before the write's edge, which places the same edge, and the new setting must land on exactly one later write-back of the stream. ``tests/cases/inject_setting_lost.patch`` fails at the same-edge offset alone, in both banks.
     - ``ecc`` seeds 8 and 13, ``faults``
   * - T6
     - Clearing ``BIQ_LEVEL``'s high-water mark or ``ACK_DROPPED`` at the edge of an entry or a dropped acknowledgment is not tested. The bench clears both only when idle.
     - low
     - Open for the clears. The ``biq_full`` run now reads ``BIQ_LEVEL`` back to back in 48 rounds while victims are queued every 2 to 4 cycles, and every read must show the mark at or above the occupancy and at or above every earlier read since the clear (``tests/cases/high_water_behind.patch``). It also counts in ``ACK_DROPPED`` each acknowledgment sampled at or before the edge that launches its probe. The mark is still cleared only with the queue empty, and ``ACK_DROPPED`` only when no acknowledgment arrives.
     - ``biq_full``, ``faults`` for the mark, clears not run

Review of release 2.0's plan
----------------------------

The plan of release 2.0 and its draft limits were reviewed against the requirements and the records of release 1.x before the work started, looking for faults against the budgets. T1 above is the testbench's finding at the new clock. D1 to D5 are the review's findings.

.. list-table::
   :header-rows: 1

   * - row
     - failing case
     - severity
     - fix or reason
     - test or run
   * - D1
     - The queue's lifetime budget (4 cycles from the issue register to E5, 4 cycles out and in, a 20-cycle round trip) fills all 28 entries. A probe selection computed a cycle ahead, or a credit returned a cycle later, makes the lifetime 29 cycles and the workload 28/29 = 0.966 lookups per cycle.
     - high
     - Issue to E5 stays 4 cycles. The free-entry pick of ``sf_biq`` computed a cycle ahead takes an entry that retires at that edge as a bypass, so a victim queued at E5 is selectable at the next edge. The way out and in and the credit's return are unchanged (c08475d).
     - ``workload`` at a round trip of 20 cycles, ``lookups_per_cycle`` 1.0 against the goal of 0.99 (r21)
   * - D2
     - The die-area goal passes any width from 227.08 to 228.38 um at 153.12 um, and the floorplan derived the outline from 52% of the netlist, which gave 228.096 um on the main line (r19).
     - high
     - The floorplan takes the slot's outline from its settings, and the pins and macros from a table generated from release 1.1's abstract and final DEF (31c87f7). The lock adds die width and height goals.
     - ``signoff`` goals ``die_width_um`` and ``die_height_um``, and ``make check-floorplan`` against the table, which ``make test-check-floorplan`` shows failing on a moved pin and a wrong die (r21)
   * - D3
     - Spares spread only by the units' cell counts give the control unit about 25 cells, while release 1.1's change in ``sf_regs`` needed 2 flip-flops and 42 gates, about 77 cells with inverting types alone.
     - high
     - Every unit's region holds a group that repeats release 1.1's change, and further groups of general cells follow the units' cell counts (3422efe).
     - ``make check-spares`` on the final database, the table of spares by unit in the specification, and ``make test-check-spares`` (r21)
   * - D4
     - A placement margin of +30 ps does not survive routing. The tree spent it on skew, and routing cost 34 ps after a 20 ps global-route repair margin in r15, so the routed database would again read about -14 ps.
     - medium
     - The tree's and global route's setup repair margins are the largest losses measured over the next step in release 1.x, 20 ps and 35 ps (2bba953). Placement repairs on the legalized placement to 25 ps.
     - The routed database read +17.5 ps before the ECO in r20 and +7.5 ps in r21 at 937.5 ps, against -13.3 ps in r15 and +6.7 ps in r19 at 1.0 ns. Sign-off read +20.8 ps in r21. There the hold buffers after the global-route repair took its +35.6 ps to +5.0 ps.
   * - D5
     - The limits carry no data transition or fanout limit, so nothing makes the SDC set the values that the specification derives.
     - medium
     - Not locked, because the requirements fix no value. The specification derives 200 ps and 24, the SDC sets them and ``signoff/sf_slice_8533.toml`` names them, so that the sdc and electrical checks hold them (4d22738).
     - ``signoff`` sdc and electrical (r21)

Review of the RTL changes for 937.5 ps
--------------------------------------

The RTL changes that restructure the control paths for a 937.5 ps ``clk_core`` were read against the interface specification by a reviewer who did not write them. Each change claims to keep the cycle behaviour of every port. The review worked each value that a change computes a cycle ahead, or registers earlier, through the cycle in which its inputs can still change: a reset at either edge, a closed clock gate, a retirement and a load at one edge, both banks, a full queue, a dropped or foreign acknowledgment, a way disable or error injection write, and scan mode. No case was found in which a changed design behaves differently at its ports from the RTL of 7350c4e, and no row is added.

The changes read are those of the main line after 7350c4e (5d8ed86 ``sf_ingress`` field check, be4f18d ``sf_bank`` row error summaries, 10f2331 ``sf_conflict`` busy sets, 801e9b6 ``sf_biq`` first probe, c08475d ``sf_biq`` free entry) and four later changes of the same work (the arrival set match, the acknowledgment decode, the ``prb_rx_credit`` select and the bank-local write clear, read at a62050f). The reasons that each change holds are as follows.

* The field check and the reservation bit on the request pins load under the arrival register's own gate, so they always match the stored fields.
* The E4 error summaries load with the vectors that they summarize, under the same gates.
* A bank's queued sets are compared with the sets that its issue register and E3 hold in the cycle before its decision, and the stages' valid bits qualify the result. In that cycle the bank never picks, its issue register does not load, and an entry changes only by taking the arrival, whose own compare is registered for that slot.
* Each bank's first probe is worked out from its own victim register, and the two banks never queue a victim in the same cycle.
* The free entry of cycle t+1 is the lowest entry free after the edge ending cycle t, with the one entry that retired at that edge taken when it lies lower. One acknowledgment arrives per cycle, so at most one entry retires at an edge. The occupied flop equals the old occupancy (a due or pending probe) because every queued victim has a sharer. A valid way always has a presence bit, because an eviction clears the valid bit with the last one, a single-bit error is corrected and a double-bit error makes the row untracked.
* The arrival's bypass reservation is split into the ingress's part and the queue's set match, whose product is the old term.
* The decoded agent vector is zero for agents 6 and 7, which gives the old well-formed check, and an entry index of 28 or more selects no entry, as before.
* The credit pulse and the counter of owed credits compute the same functions with ``prb_rx_valid`` moved last.
* The write register is cleared one edge later than before, by a copy of the reset. The write flag is still cleared by the reset itself, and initialization writes only after the reset ends, so a synchronized reset of two cycles or more clears the register before the first initialization write. This relies on the minimum reset length of 8 cycles. With a synchronized reset of one cycle, which the interface excludes, the first initialization write of a bank writes the row that was in E5 into set 0 (run below).

The lockstep test ``make lockstep`` (``tests/lockstep/``) simulates the slice of 7350c4e, generated from git with its modules renamed, beside the checkout's slice on the same clocks, resets and inputs, and compares every output port at every ``clk_core`` and ``clk_cfg`` edge from the end of the first reset. The stimulus follows the interface and the rules for the home node, the agents and the network, including probe credits after the first ``prb_rx_credit`` pulse and acknowledgments only against credits. It runs resets of both domains at their minimum lengths alone, together, during a register transfer and after a scan-shift episode, and draws the ``clk_cfg`` period up to 0.5% off 100 MHz and the slice number for each seed. Two of the eight runs start every register and macro bit of both copies at random. ``make test-lockstep`` runs two faulty copies and expects a mismatch.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - ``clk_core`` cycles
     - result
   * - ``make lockstep``, 8 seeds
     - main line at c08475d
     - 2,400,000
     - no mismatch. 1,014,815 requests (8,727 rejected, 44,688 untracked), 228,399 victims, 233,697 probes, 16,830 dropped acknowledgments, 19,169 register accesses (2,307 of ``ERR_INJECT``), 128 core resets (75 of 8 cycles), 267 ``cfg`` resets (178 in a transfer), 27 after scan shift. ``BIQ_LEVEL`` reached 28 in every run. Inside the 7350c4e copy, 32,009 victims went into the entry that retired at the edge before, and 403,053 decisions had a queued set busy in E2 or E4.
   * - ``tests/lockstep/lockstep.py``, 8 seeds, in a copy of that tree
     - the later changes at a62050f
     - 2,400,000
     - no mismatch
   * - ``make test-lockstep``
     - ``sf_biq`` without the retired-entry bypass
     - 8,947
     - mismatch at edge 8,927, ``prb_tx_data`` carries entry index 6 instead of 1
   * - ``make test-lockstep``
     - ``sf_egress`` taking ``prb_tx_credit`` a cycle late
     - 105,834
     - mismatch at edge 105,814, ``prb_tx_valid`` 0 instead of 1
   * - lockstep with synchronized core resets of one cycle (outside the interface), 3 seeds, in a copy of the testbench
     - main line at c08475d
     - 900,000
     - no mismatch. The runs fail their coverage of a full queue, because a reset comes every few thousand cycles.
   * - the same
     - the later changes at a62050f
     - 4,303 (seed 2)
     - mismatch at edge 4,283, a miss allocates way 2 instead of way 1. Seeds 1 and 3 mismatch as well.
   * - ``scripts/reset_xcheck.py`` on the RTL
     - c08475d and a62050f
     - 557 after reset
     - every control output known, pass

The lockstep test runs on Verilator with two-state values and a behavioural clock gate, so unknown values are left to the four-state reset check. No gate-level or timing simulation was run, and the locked testbench was not run again for this review. The delayed-credit copy fails only after 105,814 edges of seed 1, because the transmitter's credit timing shows at the port only while probe credits are scarce.
