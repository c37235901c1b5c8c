Design review
=============

The plan was reviewed before any design work by readers who had no part in it and had only the requirements and the
plan. They worked concrete cases through it by hand and reported only faults that they could show. A second review of
the plan added six cases (S1 to S6), the testbench found one more fault in the specification (L1), a check at the
top's ports found one in its link-reset rule (L2) and two in its replay rules (L3 and L4). A review of those three
repairs, by reading their documents and RTL, found only a fault of the text (L5). A check at the ports later found that
the four squash entries still ran out once the cluster advanced often, so S6's fix was replaced by one bit a stamp, and
that change was reviewed from the requirements and the plan (`Squashed stamps`_). The T4 selects were later moved into
the stamp class for timing, and that change was reviewed in the same way (`Stamp class selects`_). Every fix is in the
specification, and each row names the test or run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A read-modify-write and the next grant meet on a single-port SRAM: a local write at t and a remote write at t + 1 to one bank, and the first write is lost
     - A write or scrubber step holds its bank for two issue slots
     - order: r1_write_write, r1_write_read
   * - R2
     - serious
     - The advance was applied once old writes passed T2, but versions are chosen at T4, so a cycle-5 write lands as the newer version
     - The advance waits until no access taken before it remains from the queues through T5
     - advance: r2_advance_drain
   * - R3
     - serious
     - Local requests taken while an advance was pending got the old stamp and overwrote the next cycle
     - lf_req_ready is low from the capture of cyc_advance until it is applied
     - advance: r3_advance_wait
   * - R4
     - serious
     - A squash renumbered stamps while remote writes carried stamps, so a partner a cycle ahead hangs
     - The link carries emulated cycle numbers, which the top maps to the committed stamp
     - squash: r4_partner_ahead; advance: advance_partner_ahead
   * - R5
     - serious
     - Sizing by cells would set QUEUE_DEPTH to 6, where the rate falls toward 2.5 accesses per cycle
     - QUEUE_DEPTH is chosen within 8 to 12, and the top's queues are sized from the latency they cover
     - workload: workload_window
   * - R6
     - serious
     - Dividers on the core reset stop the divided clocks, so the link logic starts from power-up state
     - The count holds with the gates open during a link reset only, and a core reset does not touch it
     - resets: reset_*_phase0 to 3; four-state reset simulation
   * - R7
     - serious
     - The scrubber ran only in idle slots, so a busy bank was never scrubbed and an old stamp returned as current
     - One slot in sixteen for the scrubber, advances held for stamps, local reads stopped when entries run out
     - stamps: r7_single_bank_advances, r7_squash_burst
   * - R8
     - serious
     - A link reset left that channel's requests and responses in the top, so a reused tag got old data and a full response queue blocked a bank
     - A link epoch travels with every request and response, and the top performs a dead link's accesses and drops their responses
     - link: r8_link_reset_full_queue
   * - R9
     - serious
     - The signature lookup sat behind the request queues, so a queued write reached suppression after seven cycles
     - Every committed-cycle remote write is looked up at T2 whatever its queue does, and local reads are inserted at T1
     - squash: r9_squash_latency
   * - R10
     - serious
     - The SRAMs sampled a request with the register that loaded it, so reads came a cycle late, and input hold was short
     - The crossbar drives the SRAM pins and the SRAMs capture at the end of T3, with their clocks 40 to 60 ps early
     - placed timing of T3 and T4 at SS, SRAM input hold at FF
   * - R11
     - serious
     - The divider's own delay put divided sinks 255 ps after core sinks, over both 100 ps limits
     - Divided clocks are clock gates on the channel's core tree
     - clock report at SS and FF
   * - R12
     - serious
     - The local port's outputs looked short of 490 ps at 350 ps of insertion
     - Port budgets count from the mean clock arrival, which leaves 372 ps
     - placed timing of the ``lf_`` outputs
   * - R13
     - minor
     - A hash seed change in mid-cycle missed a squash
     - A new seed takes effect only when the signatures are cleared
     - config: r13_seed_change
   * - R14
     - minor
     - The top's M5 and M7 straps never crossed
     - M6 straps in the top outside the channel footprints
     - the flow's unconnected-supply check, sign-off grid
   * - R15
     - minor
     - The die arithmetic did not give 56% at the top
     - Width from the channel row, height from the top's area
     - utilization script at placement

Second review
-------------

Each case held for the plan as written. The decisions are in :doc:`replay` and :doc:`interface`.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - A line that powers up, or survives a core reset, with the run-ahead stamp in its next slot loses a committed remote write at the next advance
     - After every core reset an initialization pass writes stamp 0 and word 0 into both slots of every line, with every ready low until it ends
     - cases: init_power_up; resets: every core reset
   * - S2
     - serious
     - A committed-cycle remote write taken while an advance waits overwrites the newer cycle's word
     - The drain covers every committed-cycle remote write taken before the apply edge, and an older cycle's write after it is late and answered with an error
     - advance: r2_advance_drain, r3_advance_wait
   * - S3
     - serious
     - A cyc_advance or local write in the lf_squash cycle is applied to the replayed cycle
     - Accesses and pulses up to and including the lf_squash cycle belong to the squashed cycle, and such a pulse is dropped
     - squash: squash_crossing
   * - S4
     - serious
     - Credits read as a free-entry count overflow the receive queue under link delay, and read as increments a CRC error loses them until the link hangs
     - Four-bit running totals of queued flits sent and entries freed in every flit, with missing flits counted as freed
     - link: link_crc_errors, link_full_queues, link_credit_exhaustion
   * - S5
     - serious
     - A squash moves the run-ahead stamp onto a stamp that committed lines still carry
     - A reserve of free stamps closes the local port and holds advances, and a relabel at a pass start frees squashed stamps
     - stamps: stamp_reserve
   * - S6
     - serious
     - Ordinary mixed traffic fills an eight-entry squashed list and stops local reads. Kept as four ranges, the list still fills once the cluster advances more often than about once in 2,700 cycles, since nearly every emulated cycle is squashed and opens a range that stays in use to the end of the next pass: lf_req_ready is low for 4,134 to 10,092 of 16,384 cycles
     - One bit a stamp, set at its squash and cleared when the stamp is allocated again, so squashes never close the local port
     - stamps: squash_ranges, r7_squash_burst; vmb_order_tb: squash_entries, squash_entries_sparse, squash_entries_advancing; replay_pipeline with the clear at allocation off

Found later
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - serious
     - Squash of 12, relabel to committed stamp 14, squash of 13, squash of 15: the range 13 to 15 holds the committed stamp, and reads return older words
     - A relabel's committed stamp is allocated and never squashed, so its bit stays clear (S6)
     - the model's self-test; trace pipeline_range
   * - L2
     - serious
     - The one-bit link epoch repeats after two link resets. A write of the next cycle waits in a channel-port register through two resets and, performed after the advance, is answered in the third session under a reused tag. A read queued behind a busy bank across two close resets is answered the same way. The waiting write also holds the port, so the new session's committed-cycle writes are refused as late
     - A write still waiting when the link goes down is discarded, and a new session takes no access until every access of the earlier ones has left the top, with responses dropped until then
     - vmb_order_tb: link_two_resets, link_held_write
   * - L3
     - serious
     - A local write waits in its queue behind an R9 read while a channel's partner holds back credit, and repeated squashes free its stamp and allocate it as the run-ahead stamp again 16,046 cycles after the take: the write is performed as a run-ahead version and a read after the next advance returns the squashed cycle's word
     - Every local access carries a squashed bit that each squash edge sets from its take to its grant, and a local write is written only with the bit clear and its own stamp equal to runahead_stamp
     - replay_pipeline with short waits off, alone and with the held write off; the model's self-test; vmb_order_tb: squash_held_write
   * - L4
     - serious
     - One emulated cycle squashed again and again: each relabel falls between two of its squashed stamps, so it opens two ranges a pass, the four entries fill and lf_req_ready is low for 9,734 to 9,887 of 16,384 cycles
     - No entries are kept (S6), so a cycle squashed any number of times closes the port for nothing but stamps
     - the model's self-test; trace pipeline_range; vmb_order_tb: squash_entries, squash_entries_sparse
   * - L5
     - minor
     - The synchronized link reset rises in a half-phase cycle: the channel still offers a request at the next half edge, and the top, whose copy of link_up falls one edge later, takes it or launches a response after link_up has fallen, where the interface document said that the channel offers no request and the session table covered only the accesses held when link_up falls
     - The interface document gives the two core edges after link_up falls, and such accesses belong to the earlier session. The pipeline document's account of old_session and of the credit at a dropped pop follows the RTL
     - review only; no run

PHY buffer band
---------------

The first routed top left every PHY port without a buffer, because each channel abutted the south edge and its pin and
the top's port were one point. The floorplan change that followed was reviewed the same way, and two cases were found.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - A1
     - serious
     - A channel that abuts the die edge leaves no place for a port buffer, so sign-off's electrical check fails at all 2,060 PHY ports
     - Eight rows between the south core edge and the channels hold one BUFx4 for each PHY port, placed under the channel pin that it serves
     - floorplan target check (channels at the band's height, one buffer at each PHY port); sign-off electrical, run record 11
   * - A2
     - serious
     - With clk_quarter_fwd defined at the channel's phy_clk pin, the new phy_clk buffer falls outside the receive and transmit checks, and a slower clock buffer breaks transmit hold at the PHY unseen
     - clk_quarter_fwd stays on each chN_phy_clk port, past its buffer, and phy_clk and its data use the same buffer cell
     - sign-off slack, receive and transmit setup at SS and hold at FF in both modes, transmit hold per lane, run record 11 (met in the top's timing; flat timing misses transmit hold by up to 18.4 ps) and run record 12 (with the views taken at the pin's 40 ps edge and 25 ps of hold repaired at FF, flat timing holds at +23.7 ps at SS and +19.0 ps at FF)

Clock gating of held storage
----------------------------

Revision 1.1 gates the clocks of queue entries and of the larger pipeline register groups. Its section of the plan was
reviewed the same way, by readers who had only the requirements and the plan, and five cases were found.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - serious
     - An RX entry selected by the write pointer alone: the top stops taking requests (a core reset alone, or a next-cycle write held for the advance) while the link runs, the queue fills, both pointers name the head entry, and its gate opens at every clk_half edge, so the top later takes the last idle flit as an access. The TX queue and the top's queues fail the same way
     - No entry gate opens on an occupied entry. An RX entry loads only with the registered staged valid and its staged pointer, a TX entry only with a registered not-full, a request payload only into an entry that is free or leaves at that edge, and a response entry only while the registered counts show it free or it is popped at that edge
     - faulted copy gate_rx_select_pointer_only, which fails in resets (the core reset and its initialization pass with the lanes sending) and in link (link_full_queues)
   * - G2
     - serious
     - A gated queue entry on a path between ratios changes the clock path of a crossing register, which release 1.0's crossing-register report measured, and the same-edge hold at FF of the 2:1 port paths. A TX entry that took rsp_* from the top directly, or an RX head that drove req_*, would be one
     - No register of a path between ratios is gated. In release 1.0 every RX entry captured from the quarter-rate word, every TX entry reached the quarter-rate PHY register through the framer, and every entry of a channel response queue at the top drove the channel's half-rate input. Each of these queues now has one ungated register on the crossing: a staging register at the RX input, and a read-ahead head register at the TX output and in each channel response queue. Each queue is cycle-for-cycle equal to release 1.0 at its ports, and the channel-port registers stay ungated
     - the crossing-register report of revision 1.1 (see run record 15); ``make proof-channel-queues`` and ``make proof-top-queues`` for the equality at the queues' ports
   * - G3
     - minor
     - Without the recirculating muxes a channel falls from 62% to about 53% inside the outline of release 1.0, and the top about 3 points under 56%
     - New outlines are set from the revision's first synthesis at 62% and 56%, in the arrangement of release 1.0 and within its die area, and fixed at the revision's RTL freeze: 57.78 x 57.78 um for a channel and 331.776 x 159.300 um for the top
     - utilization check at placement of the new outlines, run record 15
   * - G4
     - minor
     - A pipeline group gated by its stage's valid (the bank pair's T4 fields) with the enable stuck at 1 loads idle values that the next valid load replaces before any port sees them, so no bench run can kill the mutant
     - Pipeline gates are for power only and their enables may be a superset of the load condition, as the T4 fields load with t3_valid, through the initialization pass and in reset. Entry gates have no mux behind them, so their mutants must be killed by the bench
     - the mutants check, in which such a mutant is proved equivalent or listed as a survivor with its reason in :doc:`verification`
   * - G5
     - serious
     - A response entry's word gate opened at the reservation: the word reaches the queue from the response crossbar three cycles after the entry is noted, when its gate is shut, so the entry returns a stale word with a valid response
     - The word gate follows the push from the response crossbar, decoded from the queue's fill pointer and qualified by the registered count. Only the tag fields load at the note
     - faulted copy gate_response_word_at_reservation, which fails in workload and order on the words and stamps of the responses

Squashed stamps
---------------

S6's four squash entries were replaced by one bit a stamp. The changed sections of :doc:`replay` and :doc:`pipeline`
were reviewed by a reader who had only the requirements and the plan, and who worked stamps that are squashed, freed and
allocated again, squashes and advances at pass starts with 0 to 2 free stamps, reset, and wrap-around through the rule.
No case broke the rule itself. Six faults were found in what the plan states around it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B1
     - serious
     - The pipeline model and its section still describe ranges, so no model run covers the bits, and the old liveness results were reached with a port that closed for entries
     - The pipeline model keeps one bit a model stamp and checks that lf_req_ready is low only for a pending advance or the stamps. One switch turns off the clear at allocation, and a relabel then takes a stamp that still reads as squashed. Another brings back two squash entries, and lf_req_ready then falls with two stamps free
     - ``make model``: replay_pipeline as written, with bit clearing off and with stamp bits off
   * - B2
     - minor
     - The pipeline document still asks lf_req_ready for a free squash entry, and the scrubber's rule still frees ranges, so a bench written from it expects the port to close where the replay rules keep it open
     - Both passages follow the bits
     - review only
   * - B3
     - minor
     - The cost of the bits is not stated. Loaded from the replay control's next state, the eight copies would take 2,048 nets across the top, where the replay state once pulled bank 0's logic away from its SRAMs
     - Each copy forms its own next state from lf_squash, runahead_stamp, runahead_next, committed_next and stamps_step, and loads only at stamps_step behind storage gates. :doc:`pipeline` gives the registers
     - the top's synthesis in run record 22
   * - B4
     - minor
     - The lookup of a 256-bit register by the SRAM's own stamp starts only when the read data arrive, about 90 ps later in T4 than the range compares by an estimate from the kit's slow Liberty, where the top closed with a few picoseconds
     - The address in T4 no longer waits for the class, since the slot after a write's issue slot is empty (R1). The class drives only ce, we and the data
     - ``make proof-top-queues`` (the bank pair against release 1.0 with R1 assumed); the top's timing in run record 22
   * - B5
     - minor
     - An advance closes the local port for at least seven takes, so with an advance every A cycles the local port takes at most 1 - 7/A accesses a cycle, which the plan does not state against the three accesses a cycle of the requirements
     - Stated in Cost of an advance and a squash. The drain is decision 2 and is not changed here
     - the workload's accesses per cycle in sign-off; squash_entries_advancing prints its rate
   * - B6
     - minor
     - The stamp budget counts 8,192 cycles, but the stamps in use reach back to the pass_floor of the pass before, up to two emulated cycles more
     - The budget is given as (8,192 + 2A)(1/A + 1/S) + 3 of at most 254 stamps, with examples
     - review only

Stamp class selects
-------------------

The top's T4 paths from the next SRAMs missed setup at SS with the squashed lookup in the class and the three selects
that it decides (take_current, current_takes_next, next_takes_next) formed behind it in the bank pair. The selects are
now formed inside vmb_stamp_class from two more inputs (the scrubber step and a live local or remote write), so that
synthesis puts the lookup in their last gate. The function and the latencies are meant to stay as they are. A reader
who had only the requirements, the plan, the changed RTL and the changed section of :doc:`pipeline` worked scrubber
steps, live and squashed local writes and remote writes against run-ahead, squashed and committed next slots, reads,
idle cycles and the initialization pass through the old and the new RTL. Every SRAM pin and response register took the
same value in each case, no register moved, and the response and the write-enable suppression keep their edges. The
bank pair's proof against release 1.0 (``make proof-top-queues``) passes on the new RTL. Two faults were found, both in
comments.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - minor
     - The bank pair's take_old_next was still described as moving the old next entry into the current slot, but a remote write with a squashed next slot sets it while nothing moves
     - It is described by its remaining use, a write whose next slot is not run-ahead
     - review only
   * - C2
     - minor
     - The class's comment cited a run record that did not exist yet and counted three gates behind the class where the mapped form has two
     - The comment counts two gates, and run record 24 gives the path
     - run record 24
