Verification
============

Current results
---------------

Revision 1.1, frozen RTL 269e8e9, with the locked testbench. Run record 20 is the newest whole run: ``make signoff``
on a clean checkout of 15bad6b, brought to later flow commits in its own cache. The channel gave SIGNOFF PASS with
--record and with --release; the top's sign-off passed every function check below and failed only its clock slew at
TT, a layout check (run record 20), so the top is not signed off. ``make own-signoff`` was run by hand on the same
outputs.

=============================== ============================ ======= ===============================================
Check                           Level                        Run 20  Figures
=============================== ============================ ======= ===============================================
signoff bench, the nine runs of vmb_top, vmb_channel         pass    accesses_per_cycle 3.000 against 3.0,
`Runs`_ on the RTL                                                   advance_cycles 13.5, squash_cycles 0.0
signoff gatesim, every run on   vmb_top (channels as RTL),   pass
the synthesized and final       vmb_channel (its netlist as
netlist                         dut.u_channel0)
signoff coverage                vmb_top, vmb_channel         pass    vmb_top 100% of lines (793), 99.7% of branches
                                                                     (307 of 308); vmb_channel 100% of lines, 98.7%
                                                                     of branches
signoff mutants                 vmb_top, vmb_channel         pass    vmb_top 29 of 30 over all modules, 19 of 20 in
                                                                     control logic; vmb_channel 100% and 95%
signoff equiv, rtl, crossings   vmb_top, vmb_channel         pass
Four-state reset simulation     RTL and both final netlists  pass    RESET SIM PASS, 632 cycles, 9,232 output checks
(``make own-signoff``)
Scan shift simulation           vmb_top, vmb_channel         pass    every chain shifts its pattern; 23,503 scan
(``make own-signoff``)                                               flops at the top
=============================== ============================ ======= ===============================================

The faulted copies of the gates (``make bench-gating-faults``, `Revision 1.1`_ below) and the queues' equivalence
proofs were last run on the same RTL and bench, as run record 15 gives; they were not part of run 20.

The replay repairs of decisions 6 and 7 in :doc:`replay` (one squashed bit a stamp, and the squashed bit of a local
write) change the RTL after 269e8e9. The locked bench's scoreboard keeps squashed stamps as one bit a stamp, as
Squashed stamps in :doc:`replay` gives them: a squash sets the old run-ahead stamp's bit, every stamp that an edge
allocates is cleared, a squash whose run-ahead or committed stamp is already squashed fails, and lf_req_ready high
with fewer than two free stamps fails. With it, ``make bench`` passes all nine runs on the RTL of 477d190 and of
cad0d67 (workload 3.000 accesses a cycle, advance_cycles 13.5, squash_cycles 0.0). The extra bench (fourteen runs,
thirteen of them at cad0d67 itself) and the bank pair's proof against release 1.0 pass on the RTL of cad0d67, whose
word selects change only the mapping of the T4 selects. The fifteenth run of the extra bench, squash_relabel_stamp,
was added at 1ea29e9, where ``make bench-extra`` passes all fifteen on that RTL (0.04 to 1.2 s a run).

Release 1.0 results
-------------------

Release 1.0 is the RTL as last changed at f807f8c, with the testbench as last changed at e9c6640. Run record 14, one
``make signoff`` on a clean checkout of 544c9d0, ran sign-off at both levels in whole runs with --record and again with
--release, and ``make own-signoff`` on their outputs. Both levels gave SIGNOFF PASS each time, signoff/pending is empty
and there is no tb/pending.

=============================== ============================ ======= ===============================================
Check                           Level                        Run 14  Figures
=============================== ============================ ======= ===============================================
signoff bench, the nine runs of vmb_top, vmb_channel         pass    accesses_per_cycle 3.000 against 3.0,
`Runs`_ on the RTL                                                   advance_cycles 13.5, squash_cycles 0.0
                                                                     (runs/signoff.csv)
signoff gatesim, every run on   vmb_top (channels as RTL),   pass
the synthesized and final       vmb_channel (its netlist as
netlist, from three random      dut.u_channel0)
starts and from all ones
signoff coverage                vmb_top, vmb_channel         pass    vmb_top 100% of lines (795), 99.7% of branches
                                                                     (306 of 307), see `Coverage`_
signoff mutants                 vmb_top, vmb_channel         pass    vmb_top 29 of 30 over all modules, 19 of 20 in
                                                                     control logic, survivors top 11 and top 91
                                                                     (`Surviving mutants`_)
signoff equiv, rtl, structure,  vmb_top, vmb_channel         pass
crossings
Four-state reset simulation     RTL and both final netlists  pass    RESET SIM PASS
(``make own-signoff``)
Scan shift simulation           vmb_top, vmb_channel         pass    every chain shifts its pattern
(``make own-signoff``)
=============================== ============================ ======= ===============================================

Run record 14 gives the verdicts. The coverage and mutant figures are those of sign-off's own run of bench, coverage
and mutants on the same RTL and bench, kept in the testbench's run record (runs/testbench_runs.rst). Timing, clock and
layout results are in the README's table of targets and in run record 14.

These were not part of run 14. Each was last run on the same RTL and bench:

- ``make ci`` on a clean checkout of bde7593 passed in 8.4 minutes. It runs the model's self-test, the cases check, the
  clock-phase proof, the four-state reset simulation of the RTL, the own scripts' failing cases and sign-off's lock,
  design, bench, coverage and mutants checks on vmb_top.
- ``make -f tb/tb.mk bench-faults``: every run of the eleven faulted copies failed as it should (`Faulted copies`_).

The Murphi models (``make model``) do not read the RTL. Their results are in :doc:`replay`, and the switched-off
models were run again for the traces, where all twelve end as the script expects (`Model-checker traces`_).
``make bench-gates``, which puts the channel's netlist in place of all four channels, was last run at 1af3df4, before
the capture edges and the traces were added (see the testbench's run record).

Revision 1.1
------------

Revision 1.1 gates the clocks of held storage: the queue entries of both levels and the larger pipeline register
groups of the top. The testbench of release 1.0 runs unchanged on its RTL and on both levels' netlists, the workload
included. Coverage, mutants, equivalence, the four-state reset simulation and the scan shift simulation run as before,
with the new gates' enables among the mutation sites.

A gated entry has no recirculating mux behind its gate, so every fault of an entry gate must be seen by the bench.
tests/gating_faults.mk adds the target ``bench-gating-faults``, which is read after tb/tb.mk and builds and judges its
copies with the rule and the check of `Faulted copies`_: every named run must end on BENCH FAIL after at least one
BENCH FAIL line. Each patch changes one module, so a fault in entry 0 is in entry 0 of every instance of that queue.

=================================== ============================ ============= ===== ===================================
Patch                               Fault                        Run           BENCH First line
                                                                               FAIL
                                                                               lines
=================================== ============================ ============= ===== ===================================
gate_rx_entry_stuck_open            RX queue entry 0's gate      workload      20    cycle 5173: lane 0 response with
                                    stuck open, so the entry                         tag 16 overtakes tag 12 of bank 5
                                    loads the staging register
                                    at every edge
                                                                 link          20    cycle 3377: lane 3 response with
                                                                                     tag 2d overtakes tag 2c of bank 7
gate_tx_entry_stuck_shut            TX queue entry 0's gate      workload      21    cycle 6709: lane 0 response with
                                    stuck shut, so a response                        tag 00 matches no access in flight
                                    written to it is lost
                                                                 link          20    cycle 3089: lane 3 read of line
                                                                                     70a: word 00000000000000, expected
                                                                                     790f44473cfe11
gate_rx_select_pointer_only         G1: the RX entry select from resets        20    cycle 985: lane 0 response with tag
                                    the staged pointer alone,                        00 matches no access in flight
                                    without staged_valid
                                                                 link          20    cycle 3417: lane 3 response with
                                                                                     tag 00 matches no access in flight
gate_request_payload_stuck_shut     Request queue payload entry  workload      22    cycle 504: local response with tag
                                    0's gate stuck shut, so an                       00 write 0 matches no oldest access
                                    access enqueued there issues                     of a bank
                                    a stale payload
                                                                 order         20    cycle 506: as above
gate_response_word_at_reservation   G5: the response word        workload      20    cycle 504: local write to line 03a:
                                    entry's gate opened by the                       stamp 0, own stamp 1
                                    note at the reservation
                                    instead of the push from the
                                    response crossbar
                                                                 order         20    cycle 506: local write to line 201:
                                                                                     stamp 0, own stamp 1
=================================== ============================ ============= ===== ===================================

Every run named above stopped after 20 to 22 errors. We ran all nine runs on each copy as well, to choose these:

- The stuck-open RX entry fails every run but cases. In workload its first error comes in the advances after the
  measuring window, because in steady traffic the request port takes most accesses before an entry has to hold one.
- The stuck-shut TX entry fails workload, squash, link, order and stamps, and passes resets, advance, config and cases.
- The pointer-only select fails resets, advance, link and order, where a lane keeps sending while its channel's
  port is held, and passes workload, squash, config, stamps and cases, where the RX queue never fills. In resets the
  first error follows the first core reset alone: the initialization pass holds every ready low while the lanes send,
  the RX queue fills, and the first access that the top takes after the pass is built from an idle flit. In link it
  comes in link_full_queues, where slow partners back the responses up into the top and the top stops taking
  requests. Both are the case of G1 in :doc:`design_review`.
- Both copies of the top fail all nine runs, at the first accesses after the initialization pass. The response
  copy's order run also returns stale words for reads (``cycle 526: local read of line 201: word 00000000000000,
  expected d3bf09b1957798``).

All five copies were built on 269e8e9, the revision's RTL freeze, and the target was run there as ``nice make -j3
-f tb/tb.mk -f tests/gating_faults.mk bench-gating-faults FAULTS_DIR=<folder> BENCH_JOBS=1``, which passed. A build
takes about 30 minutes. The channel's copies had given the same lines on 277f911. With a run named that the copy
passes (resets for the stuck-shut TX entry) the target fails with ``no BENCH FAIL line ends the run``. On the RTL of
269e8e9 without a fault all nine runs pass, workload at 3.000 accesses per cycle.

A stuck-open gate on a pipeline register group can be equivalent, because the stage's valid bit qualifies its data.
The mutants check then proves it so or keeps it as a survivor, listed under `Surviving mutants`_ with the reason that
no port can see it.

Sign-off's function checks on the frozen RTL (269e8e9, with the working tree's flow), ``signoff run
signoff/vmb_top.toml --only lock,design,bench,coverage,mutants`` and ``signoff run signoff/vmb_channel.toml --only
design,bench,coverage,mutants``, each with its own output folder:

=========== ========= ================================ ================================ ===========================
Level       Bench     Coverage                         Mutants                          Survivors
=========== ========= ================================ ================================ ===========================
vmb_top     9 of 9    100% of lines, 99.7% of branches 29 of 30 over all modules, 18 of top 11, top 91, top 108
                                                       20 in control logic
vmb_channel 9 of 9    100% of lines, 98.7% of branches 30 of 30, 19 of 20               channel 102
=========== ========= ================================ ================================ ===========================

The draw includes two of the new storage: top 19, a TX entry's gate latch stuck at 0 (stuck shut), and top 22, a
gated TX entry flop's bit stuck at 1, both caught by link. Top 11 and top 91 are the survivors of release 1.0, and
channel 102 is release 1.0's channel 100 under a new number (see `Surviving mutants`_). Top 108 is new because the
request queue's text changed. It sticks the bank compare of same_bank at 1 in entry 2 of channel 2's request queue, and
the locked runs pass on it, the workload at 3.000 accesses per cycle.

We answered top 108 with a second bench of vmb_top (`Held-write bench`_), which signoff/vmb_top.toml adds as an
extra bench. ``signoff run signoff/vmb_top.toml --only lock,design,bench,coverage,mutants -j 2``, on the same RTL and
locked bench with the extra bench added and its own output folder, gave:

=========== ================================ =========================================== =========================
Check       Result                           Figures                                     Survivors
=========== ================================ =========================================== =========================
lock        pass
design      pass
bench       pass                             9 of 9, the locked runs (an extra bench is
                                             not part of this check), 3.000 accesses per
                                             cycle
coverage    pass                             100% of lines, 99.7% of branches, as before
mutants     pass                             29 of 30 over all modules, 19 of 20 in      top 11, top 91
                                             control logic
=========== ================================ =========================================== =========================

Top 108 is caught by the extra bench's run (``vmb_order_tb.test=r9_held_write`` in mutants.csv), and the draw is
otherwise the one above. The mutants check took 1,124 s with two cores, against 751 s for the locked bench alone.
An extra bench does not count at a release, where signoff gives the control figure by the locked bench alone (90%, 18
of 20). That is still above the bar of 14 of 20. The channel's configuration reads nothing that changed, so its check
was not run again.

The netlist runs (gatesim), equivalence and the scan shift simulation of revision 1.1 need its layouts and are not
recorded here yet. The four-state reset simulation of the RTL passes (``make reset-sim``).

Testbench
---------

The top-level testbench vmb_tb drives vmb_top only through its ports: four PHY lanes, the local fabric port,
cyc_advance, the resets and, in shift mode, clk_scan, scan_mode and scan_en. It was written from :doc:`interface`,
:doc:`replay`, :doc:`channel` and :doc:`pipeline`, without reference to the RTL's internals. Verilator builds it once
(``make -f tb/tb.mk bench-build``), and every run is the same binary with its own plusargs. A run passes when its last
line is BENCH PASS and no BENCH FAIL came before.

======================== ==========================================================================================
File                     Contents
======================== ==========================================================================================
tb/vmb_tb.sv             Clocks, the design as dut, four link partners, the local port driver, monitor and tests
tb/vmb_link_partner.sv   One lane's far end: flit framing, CRC-32, running-total credits, its own receive queue of
                         QUEUE_DEPTH entries, error injection on both directions, repeats and uncredited flits,
                         good words driven with phy_rx_valid low, and response flits sent to the block
tb/vmb_local_driver.sv   Local requests and cyc_advance, driven just after the rising edge; random lf_rsp_ready
tb/vmb_monitor.sv        Samples every output in mid-cycle and applies each event at the edge where it acts
tb/vmb_scoreboard_pkg.sv The replay rules: committed and run-ahead versions, stamps, signatures, squashed ranges,
                         stamp floor, relabels, and the expected response of every access
tb/vmb_stimulus_pkg.sv   Traffic knobs and request queues shared by the partners, the driver and the tests
tb/vmb_flit_pkg.sv       Flit fields, packing and CRC-32
tb/vmb_tests.sv          The runs, the model checker's traces, the watchdog and the verdict
tb/models/               A behavioural fakeram_256x64 with random power-up contents and a marker word on reads
                         without ce_in
======================== ==========================================================================================

The partners work on the falling edge of their lane's phy_clk, half a quarter period from the block's edges, and
start sending once phy_tx_valid has been seen. The local port is driven 50 ps after the rising edge and sampled at the
falling edge. Random traffic keeps every line to one source: the local port uses rows 0 to 15 and lane k rows
128 + 32k to 143 + 32k. Row bit 7 separates the local port from the lanes. It is address bit 10 and bit 2 of H1, which
takes no seed, so no local read of random traffic sets the H1 bit of a remote write, and random traffic never hits the
signatures. Every squash in a run is one that a test set up, on rows 64 to 127.

What is checked
---------------

- Every access gets exactly one response, with the data and stamp that the scoreboard predicts. Reads return the
  committed word. A read's stamp is the version's own, or a committed stamp held since the version was written,
  because the scrubber relabels every line once a pass. A remote write's stamp is the committed stamp of the cycle it
  carries, and a local write's is its own stamp.
- Where the order is free, every allowed outcome is accepted and nothing else: a read that a remote write of another
  source may overtake takes either word, and writes that may be late, lost in a reset or refused by a link in reset add
  candidates rather than replace them.
- A remote write whose response has arrived was performed. While later writes to its line are in flight, the model
  keeps it as the word that the line falls back to, together with writes of other sources answered since it was sent.
  When a link reset loses a lane's unanswered writes, the line reads as the last answered word or one of the lost
  writes, never as a word from before the answered one.
- Local responses of one bank come in the order taken, and so do each lane's. Reserved and unused bits are 0, and
  errors carry word 0 and stamp 0.
- lf_squash lasts one cycle, squash edges are at least five cycles apart, every squash has a remote write of the
  committed cycle in flight that hits the modelled signatures, and every such write that hits before it is sent is
  followed by a squash. Every lane whose link is up gets a squash notice with cycle committed_cycle + 1.
- lf_req_ready is low in the cycle a cyc_advance is taken, during a core reset and the initialization pass, and
  whenever the modelled stamps (fewer than two free) or squash entries (none free) close the port. The pass lasts at
  least 256 cycles and ends within 272.
- The modelled scrub passes follow the scrubber's schedule. We take the first cycle with lf_req_ready high after the
  initialization pass as the one with slot_count = 0, in which bank pair 0 grants its row 0 step, so the first pass
  starts at the next edge. Every pass lasts 4,096 cycles and ends at the edge at which the next one starts, where the
  end acts first, so a range squashed during a pass is freed only at the end of the pass after it.
- The handshakes hold their data until taken. phy_clk is two cycles high and two low, and stays high through a link
  reset, during which phy_tx_valid is low. phy_tx_valid stays high while a link is up.
- Every flit from the block has a good CRC, a known type, unused bits 0, a sent count that accounts for every flit the
  partner dropped, and a freed count that never passes the partner's accesses. The partner's receive queue never
  overflows, and a channel whose partner frees nothing fills all QUEUE_DEPTH entries of it.
- A word with phy_rx_valid low is not taken, and a response flit sent to the block is freed at once.
- The configuration in force is the last one presented. A channel presents its configuration again after a core
  reset only if it received one since its own link reset, and never at the end of a link reset.
- Arbitration is fair. Four lanes reading one bank each get 20% to 30% of it, and a lane's read of a quiet bank is
  answered before more than two of its reads of a busy bank that were sent after it.
- Every bit of both signatures is looked up by every lane while it is clear, and no such lookup squashes.
- With clk_core stopped and scan_mode high, in capture (scan_en low), phy_clk is two clk_scan periods high and two
  low. A link reset of the minimum length on all four lanes, started in each phase of the divider count, moves phy_clk
  and phy_tx_valid at exactly the edges of `Capture edges`_, checked after every edge in every channel. The following
  shift with both resets held is checked only by what comes after it: both resets must start func mode again from the
  chain data. While scan_en is high nothing is read, because a netlist's outputs then carry chain bits, and the link
  partners are held in reset, so that their flit counts restart.

Reference model
---------------

model/vmb_model.py is the block at transaction level: flit packing and CRC-32 through zlib.crc32, the credit counts,
the hashes, each line's two slots with the stamp classes and the line-versions table of :doc:`replay`, squash, advance,
scrub passes with relabels and squashed stamps, the scrubber's schedule (the grant cycle of each bank pair's step, the
pass start and end edges, and the slot barred to writes), and an ideal memory that holds only committed and run-ahead
words. ``make -f tb/tb.mk model-test`` runs its self-test. It compares the slot model with the ideal memory over random
sequences with and without scrub passes, checks one hand-worked line of each hash, finds two reads that build a false
hit under seed 0 and not under another seed, and checks that only one bank pair is held by its scrubber at a time, that
passes abut, and that a range squashed during a pass survives the edge at which that pass ends and the next starts.

We ran the self-test on copies with faults put in, and each failed as it should:

================================================================ ==================================================
Copy                                                             Self-test
================================================================ ==================================================
CRC byte order reversed                                          failed (earlier model)
H0 with s[7:0] XORed on, as before the change to the hashes      2 of 17 failed: hand-worked line, seed that moves a
                                                                 false hit
All bank pairs granted at slot_count = 0, as before              2 of 17 failed: every line once a pass, passes abut
================================================================ ==================================================

model/generate_cases.py writes tests/cases/bench/ (``make -f tb/tb.mk cases``), and ``cases-check`` fails when the
committed files differ from what it writes now. flits.hex holds 48 flits of every type and 96 single-bit payloads with
their CRC, which the cases run checks against the bench's own CRC. versions.hex is a sequence of 100 records, one
access or advance at a time, with the word and stamp that the slot model gives for each and whether a remote write must
squash. Its first record configures seed 6C93 and gives the cycle of the first scrubber step on the sequence's lines
(3,124 cycles after the initialization pass), which the bench must not reach. An advance makes the seed active. Then
come two false hits, one that only seed 6C93 makes, which must squash, and one that only seed 0 would make, which must
not. The rest is random over rows 212, 213, 240 and 241 of banks 2 and 6. The generator stops if the slot model and the
ideal memory disagree.

Runs
----

BENCH_RUNS in tb/tb.mk lists these plusargs, and each run gets +period_ns=0.88889 last.

============ ========================================================================================================
Run          Phases
============ ========================================================================================================
workload     Sustained traffic on all four lanes and the local port, half writes, uniformly random banks; a 4,000-cycle
             window after 600 cycles of warm-up; six advances and six squashes in traffic for their cost
resets       Both resets from power-up; rst_core_n alone for 8 cycles, starting in each of the four phases of lane 0's
             quarter period; each link_rst_n alone for 16 cycles in each phase of its lane; both together for 16
             cycles in each phase; a 200-cycle link reset. The local port and the lanes offer accesses throughout,
             so an access waits in the first cycle after every reset, and lanes send in the first word after some
             link resets. Then clk_core is stopped and clk_scan runs at 5 ns with scan_mode high
             (reset_shift_mode): in capture, phy_clk over 12 clk_scan periods and all four link resets together at
             four offsets of the count, then 2,000 edges of shift with random chain inputs under both resets, after
             which both resets start func mode again. Then, on each lane, two writes to one line with 2, 4, 6
             or 8 reads of a busy bank between them, and the lane's link reset as soon as the first write is
             answered, followed by reads of the line from the lane and the local port
squash       True hits from each lane; run-ahead writes dropped and replayed; a partner one cycle ahead; squash
             latency with the bank held by other traffic; a local write and cyc_advance swept across the lf_squash
             cycle; squashes with advances in random traffic
advance      Advance requested while a write of the committed cycle is in flight; remote writes queued behind busy
             banks and local accesses offered while the advance waits; twenty advances in random traffic; writes of
             the next cycle waiting at every port
config       Banks 2 and 5 disabled under random traffic, then enabled from one lane; a new seed that moves the line's
             H0 bit between a read and the write that hits it; false hits built from two reads under one seed and not
             under another, with each seed also configured while the reads are in the signatures; configuration
             changes between traffic bursts; the signature sweep, four rounds of about 200 local reads and 512
             remote writes (signature_sweep); banks 2 and 5 disabled from lane 3 and enabled from lane 1 alone
             (config_one_lane); lane 3's link reset with no configuration after it (config_link_reset); a core reset
             after every lane's link reset, so no channel holds a configuration and the top keeps its reset setting
             (config_core_reset_none)
link         CRC errors and dropped flits both ways under traffic; slow partners that fill every transmit queue; an
             access sent without credit to a full queue; repeats; 16 reads on each lane whose partner frees nothing
             (link_credit_use); four good words with phy_rx_valid low and three response flits on each lane in
             traffic (link_valid_low); a link reset while that lane's responses fill every queue and the local port
             reads the same bank
order        A remote and a local write to one line, and to two lines of one bank, at twenty offsets; a remote write and
             local reads at twenty offsets; per-bank order with two banks and random lf_rsp_ready; four lanes reading
             bank 5 for a 2,000-cycle window (fairness_channels); each lane in turn reading bank 0 while its partner
             frees one entry a word, with two reads of bank 7 sent in that stream (fairness_banks)
stamps       Local traffic on bank 0 over 300 advances; 32 squashes in a burst and across pass starts; 300 advances in
             quick succession, which close the port on the stamp reserve; 10 squashes in close emulated cycles that use
             up the squashed ranges; advances up to run-ahead stamp 255 and two squashes, so one range runs from 255
             through 0 (squash_range_wrap)
cases        The model's CRC vectors; 64 reads of random lines after power-up from random SRAM contents; the model's
             version sequence under its seed; then the twelve traces of `Model-checker traces`_, each from a core reset
============ ========================================================================================================

All nine runs take 3 to 4 s together on the RTL. The longest, cases, is about 50,000 core cycles, stamps about 34,000,
squash about 25,000 and config about 24,000. ``+test=traces`` runs the traces alone from power-up, and
``+test=traces +trace=NAME`` one of them, which is how the faulted copies below run them.

Capture edges
~~~~~~~~~~~~~

In capture every flop takes its D input at each clk_scan edge and the channels' gates are open (:doc:`interface`,
Clocks and phases), so each register stage between link_rst_n and a PHY output takes one edge. We number the clk_scan
edges from the first at which link_rst_n is low at the pin, and hold the reset for its minimum length of 16 core
cycles, so it is low at edges 1 to 16 and high from edge 17. The synchronized reset starts at edge s, and, as in
:doc:`channel` (Resets and epoch), ends at edge k.

=============================================================== ============================= ========================
Event                                                           Stage                         Edge
=============================================================== ============================= ========================
Synchronized reset starts                                       two flops                     s = 2
Divider count held at 3, so phy_clk is high                     divider register              s + 1 = 3
clk_quarter copy of the reset high                              retiming flop                 s + 1 = 3
phy_tx_valid low                                                PHY transmit register         s + 2 = 4
Synchronized reset ends                                         two flops from edge 17        k = 18
Last reset of the link domains, count leaves 3                  retiming flops, divider       k + 1 = 19
First half edge with the half-rate logic running, framer starts framer's started register     k + 2 = 20
phy_tx_valid high and phy_clk low                               PHY transmit register, count  k + 3 = 21
phy_clk high again                                              divider register              23, then every 4 edges
=============================================================== ============================= ========================

So phy_tx_valid is low from edge 4 to edge 20 and high from edge 21, and phy_clk is high from edge 3 to edge 20, low at
21 and 22, and high at 23 and 24. phy_clk at edges 1 and 2 follows the count and is not checked. The channel note's
func-mode figure follows from the same stages: there the first half edge after k + 1 is k + 3 and the quarter edge
after it k + 5, while in capture every edge is both. The RTL gives these edges at all four phases in all four
channels. Sign-off's gatesim ran the check in its present form on both levels' final netlists in run record 14, and
it passed.

A half-rate gate whose test enable is stuck at 0 opens in capture only where the count opens it, which after the reset
is every second edge. The framer's started register then misses edge 20 and rises at edge 21, so phy_tx_valid rises at
edge 22 in every channel and phase alike. The earlier check compared channels and phases only with each other and
passed on that fault. The check of exact edges fails on it (`Faulted copies`_).

Held-write bench
----------------

tests/bench_order/vmb_order_tb.sv is a second testbench of vmb_top. Each of its runs is listed as an extra bench in
signoff/vmb_top.toml, so that signoff's coverage and mutants checks run it beside vmb_tb. It drives the design only
through its ports. It has its own link partners, built on tb/vmb_flit_pkg.sv, and a local port driver.
``make bench-extra`` (tests/bench_extra.mk) builds it with Verilator as vmb_tb is built, runs every run and fails
unless each ends on BENCH PASS. ``make test`` and ``make ci`` include it.

The first run checks the R9 rule of :doc:`replay` (Pipeline) at the ports. A local read of a line must return the word
of a committed-cycle remote write to that line that the top took before it, and a read that returns the older word
must be followed by a squash. The other runs are described in `Link-reset and squash runs`_.

Every run also checks the squash notices at the PHY ports (:doc:`interface`, The link). Each lf_squash expects a notice
of committed_cycle + 1 on every lane whose link is up, and a lane's notices must come in squash order. A notice may
carry the cycle of a later pending squash, the earlier ones then counting as merged, and a notice that matches no
pending squash fails. A notice still missing 16 cycles after its squash edge fails, where every run sees 7 to 10. A
squash at edge k + 3 or earlier after a link reset may send no notice, and a link reset empties its lane's list,
because the partner takes no PHY word while the reset is asserted.

test=r9_held_write takes each lane in turn, with the other lanes up and idle:

- After both resets the partner frees no receive entry and sends 64 reads of bank 2. The top takes accesses until the
  lane's response entries, the channel's transmit queue and the partner's receive queue are full and the 8 entries of
  the channel request queue are taken. The freed counts in the channel's flits give the accesses taken (40 on every
  lane), and the fill is that number less 8 (32).
- For each k from 0 to 6, both resets again. The partner sends the fill, waits 64 cycles for its grants, and then sends
  k reads of bank 2, a committed-cycle write W1 to line 645 (bank 5) and a write W2 to line 646 (bank 6). The queue is
  empty before them and issues nothing without response credit, so W1 waits in entry k and W2 in entry k + 1.
- Once the freed counts show both writes taken, and 16 cycles later, the local port reads line 645. The partner frees
  its entries 200 cycles after that.

Every case checks that the local read returns W1's word, that no lf_squash comes, that every remote access is answered
(reads with word 0, writes with stamp 0) and that a second local read after W1's response returns W1's word. The run
fails if no case held the local read until the partner freed its entries, because a change of queue sizes would leave
no write held. On the RTL every one of the 28 cases holds the read, which is answered 17 or 21 cycles after the
release. The run is about 23,000 cycles and takes 0.5 to 0.9 s.

Link-reset and squash runs
~~~~~~~~~~~~~~~~~~~~~~~~~~

These runs check five rules at the ports that vmb_tb does not reach:

- a link reset ends the session, so no response comes for an access taken before it (:doc:`interface`, Resets);
- a write that waits in the channel-port register at a link reset is discarded, and the new session's accesses are
  taken without waiting for an advance;
- a write of a squashed cycle is never written (:doc:`replay`, Squash), even when it waits in its queue for longer
  than a scrub pass;
- the local port does not close for squashes, whether no emulated cycle is closed or the cluster advances often
  (:doc:`replay`, Cost of an advance and a squash).
- a squash notice carries the cycle of its own squash, whichever core edge of the quarter period the squash falls on
  (:doc:`interface`, The link).

The partners give every access a tag that runs on across link resets, and a tag that was unanswered at a reset is
not used again for 1,000 cycles. A response to an access sent before the latest link reset of its lane fails the run,
and so does a response to a tag with nothing outstanding. Random traffic sends one access per half period on each
lane, half of them writes of the committed cycle, and the local port offers one access in every cycle, half of them
writes.

======================== ===================================================== ===================================
Run                      Drives                                                Checks
======================== ===================================================== ===================================
link_two_resets, seed 1  Lane 0's write of cycle 1 waits in the channel-port   No response to an access sent
                         register (d = 1) through two link resets of 16        before the latest link reset of its
                         cycles, 30 cycles apart, and cyc_advance follows.     lane. Once the traffic stops, every
                         Then three rounds of traffic on all lanes, with the   remote access of the present
                         local port on bank 0 alone and a quarter of the       sessions and every local access is
                         remote accesses there too, in which each lane's link  answered within 3,000 cycles.
                         is reset 16 times in pairs: low 16 cycles, high 1 to
                         35, low 16 again.
link_held_write          On each lane in turn, at committed cycle c: a write   Both new accesses taken, as the
                         of cycle c + 1 that waits in the channel-port         freed counts show, within 100 cycles
                         register, the lane's link reset 40 cycles later, and  of being sent. The read returns word
                         30 cycles after its end a read of the same line and a 0 and the write no error. After the
                         write of another line, both of cycle c. cyc_advance   advance a local read of the old
                         follows 200 cycles after they are sent.               write's line returns 0, and one of
                                                                               the new write's line its word.
squash_held_write        Lane 0's partner frees nothing, so after 32 reads of  The write of line 655 is answered
                         bank 2 its committed-cycle write of line 645 waits    with its own stamp 1. After the
                         for a response entry. A local read of line 64d waits  advance a local read of line 655
                         for it (R9), and a local write of line 655, with own  returns 0, the word before that
                         stamp 1, waits behind the read. Then rounds of a      write.
                         local write of line 196, whose response gives the
                         run-ahead stamp, a local read of line 323 and a
                         committed-cycle write of line 323 from lanes 1 to 3
                         in turn, each of which squashes, until stamp 1 is the
                         run-ahead stamp again (at most 40,000 cycles). The
                         partner then frees its entries, and cyc_advance
                         follows once every access is answered.
squash_entries, seeds 1  Random traffic over all 2,048 lines on every lane     The local port takes at least 0.9
to 3                     and the local port, 16,384 cycles after 200 of        accesses a cycle. Every access is
                         warm-up, with no advance, so that the squashes are    answered once the traffic stops.
                         all of one emulated cycle.
squash_entries_sparse,   The same traffic with remote lines in rows 128 to     lf_req_ready is low in at most 1%
seeds 1 and 2            255 and local lines in rows 0 to 127, so that no      of the window (163 cycles). Every
                         random write hits. A local read of line 7ff and,      access is answered.
                         1,200 to 2,000 cycles after the last squash, a
                         committed-cycle write of it make one squash at a
                         time. Random writes with the H1 of line 7ff are left
                         out.
squash_entries_advancing The same random traffic, 16,384 cycles after 2,000    lf_req_ready is low, outside a
seeds 1 to 4             of warm-up. Each partner numbers its random writes    pending advance and with fewer than
                         by emulated cycle, 200 to a cycle, so that the later  14 local accesses in flight, in no
                         ones wait in the channel-port register, and the       more cycles than there are squashes.
                         cluster pulses cyc_advance once the 200 of every      Over the cycles without a pending
                         partner are answered, then waits for lf_req_ready.    advance the port takes at least 0.9
                                                                               accesses a cycle, and no write is
                                                                               answered with an error.
squash_relabel_wrap      600 squashes of one emulated cycle with no advance,   Every read returns the word of the
                         each by a local read of line 323 and a committed-     write before it.
                         cycle write of it from lanes 1 to 3 in turn, so that
                         each pass starts with a relabel and the allocations
                         wrap round the 256 stamps. After each squash lane 0
                         writes a new word into row 60 of every bank in the
                         committed cycle and the local port reads each back.
squash_relabel_stamp     From the end of the initialization pass, 177          Both squashing writes and the eight
                         advances make stamp 178 the run-ahead stamp, and a    writes after the relabel are
                         squash sets its bit. The next pass starts with a      answered with the committed stamp
                         relabel to stamp 180, and 73 advances follow. In the  that the allocation rules give
                         pass after it, 179 advances take the stamps round to  (177, 175 and 178). Every read
                         176 and a squash leaves 178 as next_stamp. The pass   returns the word of the write
                         after that starts with a relabel to stamp 178, and    before it.
                         lane 0 then writes a new word into row 61 of every
                         bank in the committed cycle and the local port reads
                         each back.
squash_notice_phases,    The four links are released one cycle apart, so each  Every notice carries the cycle of
seed 1                   lane's quarter period starts on its own core edge.    its squash, 192 notices in the
                         48 rounds of an advance and then a squash by a        first part. Each of the four phases
                         committed-cycle write from the next lane in turn, so  of every lane's quarter period has
                         that no two squashes in a row carry one cycle, half   a squash edge, and the reset rounds
                         of them behind a read in the same PHY word. Then 48   put squash edges before a reset,
                         such rounds with another lane's link reset around     from it to k + 3 and from k + 4 to
                         the squash.                                           k + 11.
======================== ===================================================== ===================================

In both squash_entries runs no emulated cycle is closed and far fewer than 250 stamps are allocated in 8,192
cycles, so the port may close only for a full local request queue and in the cycles around a squash. The workload run
offers the same rates and takes all but one of its 4,000 local accesses, and the sparse traffic with its squashes
left out kept lf_req_ready low in 19 of 16,384 cycles. A squash costs the lf_squash cycle, so a few cycles for each of
about 120 squashes give 0.9 accesses a cycle, and a few for each of about 10 give 1% of the window, both with a wide
margin. The tag quarantine covers a response that is late by up to 1,000 cycles, about ten times the longest
remote latency seen in traffic.

In the other runs every lane's quarter period starts on one core edge, after the link resets at the start of the run,
and their squash edges fall only in phases 1 and 3 of it (phase 0 is a rising edge of phy_clk). squash_notice_phases starts the
four quarter periods on four edges, and each phase of each lane then gets 11 to 13 of its 48 squash edges. A squash
edge in phase 2 is where the faulted port register of `Faulted copies`_ sends the previous squash's cycle. The run
takes 6,040 cycles and 0.2 s.

In link_two_resets, bank 0 carries the local port and a quarter of the remote accesses, so that remote accesses wait
in the top's request queues for tens of cycles. With random banks everywhere, 1,440 pairs of resets in three seeds
gave no response from an earlier session on the RTL, because every access had left the top before the second reset
ended.

On the RTL of this revision every run but r9_held_write fails (``make bench-extra``, 0.1 to 0.8 s a run), so
``make test``, ``make ci`` and signoff's coverage and mutants checks, which need every run to pass, fail as well.

============================= =================================================================================
Run                           First failing check on the RTL
============================= =================================================================================
r9_held_write                 passes, 28 cases, every local read held until the release
link_two_resets               cycle 398: a response with tag 01 to lane 0's write of cycle 1, sent in cycle 285,
                              after both link resets, the second at cycle 353. In traffic, responses from an
                              earlier session from cycle 1,259 on, until the run stops at 20 errors
link_held_write               every lane: the new read and write not taken before the advance, the read returns
                              the old write's word, the write of cycle c is answered with an error, and after
                              the advance the old line holds the old write's word and the new line 0
squash_held_write             254 squashes in 12,125 cycles bring stamp 1 back. The waiting write is answered
                              12,147 cycles after its take, and after the advance line 655 returns its word
squash_entries, seeds 1 to 3  0.479, 0.479 and 0.482 accesses a cycle, lf_req_ready low in 8,535, 8,541 and
                              8,484 cycles, with 120, 118 and 121 squashes
squash_entries_sparse, seeds  lf_req_ready low in 4,344 and 1,734 cycles, with 10 and 9 squashes
1 and 2
============================= =================================================================================

squash_entries_advancing was written later and run on the RTL of 670b5f9, which kept four squash entries. All four
seeds fail there: lf_req_ready is low outside pending advances in 10,674 to 10,878 of the 16,384 cycles, with 60 to 78
squashes and 10 advances, and the port takes 0.33 to 0.34 accesses a cycle. With one bit a stamp the same seeds give no
such cycle, 0.985 to 0.986 accesses a cycle, 195 to 216 squashes and 18 advances. The allowance of one closed cycle a
squash is loose: a design that closed the port for squashes in fewer cycles than it has squashes would pass. The
bench's handling of a cancelled advance is written to the rules but never exercised, because every committed-cycle
write has hit and been answered before the pulse.

squash_relabel_wrap was written after signoff's mutants check on the RTL of cad0d67 left mutant 2 alive with both
benches: the committed stamp's bit is not cleared when a relabel allocates it. It passes on that RTL (600 squashes in
51,199 cycles, 1.2 s). On a copy with that one term taken out (``|| committed_stamp == STAMP_W'(i)`` in the bank
pair's stamp_squashed_d), built and run by hand, it fails after 289 squashes: the local reads of the check lines
return the words before the committed writes, because the writes' committed stamp reads as squashed.

signoff's mutant 2 survived squash_relabel_wrap because it is narrower than that copy. The loop of stamp_squashed_d has
the same text for all 256 stamps, but Yosys builds one compare of committed_stamp for each stamp, and the draw took the
compare with 8'hb2 (stamp 178) in bank pair 5, as signoff's mutated netlist shows. Only a relabel that takes stamp 178
while its bit is set can show it. squash_relabel_wrap makes 48 or 49 squashes in each pass, so its twelve relabels take
stamps 50, 99, 148, 197, 246, 39, 88, 137, 186, 235, 28 and 77 (read from the responses to its check writes in a build
of our own that printed them), and never 178.

squash_relabel_stamp sets up that relabel with advances, which allocate one stamp each in a few cycles and leave
label_state normal, so that the relabels come only at the pass starts after its two squashes. It passes on the RTL of
cad0d67 (12,697 cycles, 0.3 s). In a bench built from signoff's mutated netlist and run with the plusargs of signoff's
own runs (``+verilator+seed+1 +verilator+rand+reset+1``) it passes at ``+signoff_mutant=150`` (no mutant) and fails at
``+signoff_mutant=2`` with ``local read of line 1ed returns 00000000000000 (error 0, stamp 175), expected 0aa78bef604059
of the committed-cycle write answered with stamp 178``. It fails the same way on a copy of the RTL in which bank pair 5
alone leaves the bit of stamp 178 set at its relabel, built and run by hand, and squash_relabel_wrap passes on both. The
run checks one stamp, because each relabel needs a pass start. The same check of all 256 stamps would take about a
million cycles, or about 25 s at the speed of these runs, against the 40 s that signoff allows all runs together and
repeats for every mutant. The compares of the other stamps are therefore checked only where squash_relabel_wrap's
relabels land.

Review findings and replay decisions
------------------------------------

========================== ======================================================================================
Finding                    Test
========================== ======================================================================================
R1 write then read or      order: r1_write_write, r1_write_read
write on one bank
R2 advance at T2           advance: r2_advance_drain; cases: trace_pipeline_r2
R3 local access during     advance: r3_advance_wait; cases: trace_pipeline_r3
the advance
R4 partner a cycle ahead   squash: r4_partner_ahead; advance: advance_partner_ahead; cases: trace_messages_r4,
                           trace_pipeline_r4
R5 workload at the depth   workload: workload_window
R6 reset phases            resets: reset_core_phase0 to 3, reset_link0_phase0 to reset_link3_phase3,
                           reset_both_phase0 to 3
R7 scrubber starvation     stamps: r7_single_bank_advances, r7_squash_burst; cases: trace_pipeline_r7_c5
R8 link reset with full    link: r8_link_reset_full_queue; resets: reset_link_answered_then_lost;
queues                     vmb_order_tb: link_two_resets, link_held_write
R9 lookup behind the queue squash: r9_squash_latency (lf_squash at most 8 cycles after the partner drives the
                           flit with the bank idle, and at most 2 cycles later with bank 3 held); vmb_order_tb:
                           r9_held_write (a local read does not pass a held remote write of its line),
                           squash_held_write (a local write held behind R9 across many squashes)
R10, R11                   placed timing runs, not the testbench
R13 seed change            config: r13_seed_change, config_false_hit
Decision 1                 cases: init_power_up, trace_pipeline_c1; resets: every core reset
Decision 2                 advance: r2_advance_drain, r3_advance_wait; cases: trace_messages_c2,
                           trace_pipeline_c2
Decision 3                 squash: squash_crossing; cases: trace_pipeline_c3
Decision 4 (credits)       link: link_crc_errors, link_full_queues, link_credit_exhaustion
Decision 5                 stamps: stamp_reserve; cases: trace_pipeline_c5, trace_pipeline_relabel
Decision 6                 stamps: squash_ranges, r7_squash_burst; cases: trace_pipeline_range;
                           vmb_order_tb: squash_entries, squash_entries_sparse, squash_entries_advancing; the
                           pipeline model with bit clearing off and with stamp bits off
Decision 7                 vmb_order_tb: squash_held_write; the pipeline model with short waits off
Decision 8                 cases: trace_pipeline_range, whose third squash follows a relabel's committed stamp;
                           vmb_order_tb: squash_entries, squash_entries_sparse (one cycle squashed across many passes),
                           squash_relabel_wrap, squash_relabel_stamp (a relabel takes a stamp squashed earlier)
========================== ======================================================================================

Model-checker traces
--------------------

We ran every switched-off model of ``protocol/run_models.sh`` with one checker thread (``MODEL_THREADS=1
MODEL_LIMIT=2400``, output in a folder of our own), so that rumur searches breadth first and each error trace is a
shortest one. Eleven runs give a trace, and all twelve end as the script expects. The relabel run fails a liveness
property, for which rumur prints no trace.

Each trace is a case of the cases run (trace_NAME), and starts from a core reset, because the models start just after
the initialization pass. A step of the pipeline model is one clk_core cycle, and its lop, adv and rop are a local
request, cyc_advance and a remote access captured at the end of that cycle. The bench puts them in the same cycles
relative to each other. The partner's word reaches the channel-port register 9 cycles after the falling edge of
phy_clk before the one at which the partner drives it, so the bench places the local port and cyc_advance from that
edge. In the table, e is the edge that takes the trace's first local access, r the edge at which the channel-port
register captures its remote write, and a and p the take and apply edges of the advance.

====================== ================= ================================================ ==============================
Case                   Model run, steps  At the ports                                     Expected
====================== ================= ================================================ ==============================
trace_pipeline_c1      pipeline, case 1  Power-up (or a core reset), cyc_advance a few    Every read returns word 0
                       off, 2            cycles after lf_req_ready rises, reads of 64
                                         lines
trace_pipeline_r2      pipeline, R2 off, Local write taken at e, cyc_advance high in e +  lf_req_ready low in e + 3 to e
                       7                 2 (its T2)                                       + 6; a read returns the
                                                                                          write's word and own stamp
trace_pipeline_r3      pipeline, R3 off, Local write at e, cyc_advance in e + 2, local    lf_req_ready low in e + 3 to e
                       12                read offered from e + 3, remote write of the     + 11; the read returns the
                                         line captured at e + 5                           local write's word
trace_messages_c2      messages, case 2  Remote write of the committed cycle captured at  lf_req_ready low in a to r +
                       and barrier off,  r = a                                            6; the write answered with
                       6                                                                  stamp 0; a read returns its
                                                                                          word
trace_pipeline_c2      pipeline, case 2  The same with a = r + 1, the write in T1         As above
                       off, 8
trace_pipeline_r4      pipeline, R4 off, cyc_advance in r - 2, so that p = r, then 255    The write answered with
                       36                more advances                                    rsp_error and stamp 0 within
                                                                                          300 cycles
trace_messages_r4      messages, R4 off, A read and a remote write that hits it; a write  Both writes of cycle 1
                       12                of cycle 1 sent; the advance; a read and another answered within 400 cycles; a
                                         write of cycle 1                                 read two advances on returns
                                                                                          the first
trace_pipeline_c3      pipeline, case 3  A read, a remote write that hits at r + 2, and   lf_req_ready high in r + 4 to
                       off, 14           cyc_advance and a local write in the lf_squash   r + 24; the local write
                                         cycle r + 3                                      carries the squashed stamp;
                                                                                          after the next advance the
                                                                                          line holds the remote word
trace_pipeline_c5      pipeline, case 5  Advances until fewer than two stamps are free,   lf_req_ready low while fewer
                       off, 16           then a read offered in r - 1 and a remote write  than two stamps are free
                                         captured at r
trace_pipeline_r7_c5   pipeline, R7 and  Local reads of bank 0 in every cycle and 260     As above, and no advance
                       case 5 off, 14    advances, each pulsed once lf_req_ready has been without a free stamp
                                         high
trace_pipeline_relabel pipeline, relabel 256 squashes of one cycle with no advance, then  The port opens again within
                       off, no trace     a read and an advance                            two passes
trace_pipeline_range   pipeline, range   A squash, a pass start that relabels, a squash,  The read returns the remote
                       rule off, 28      a remote write of the committed cycle to another write's word
                                         line, a squash, and a read of that line
====================== ================= ================================================ ==============================

The scoreboard checks every response of these cases as in the other runs, so the expected column lists only what the
cases check on their own.

Some traces cannot be driven at the ports exactly as the model has them:

- pipeline, case 1 off. The model pulses cyc_advance in its first cycle and the bench a few cycles after lf_req_ready
  rises, which the outcome does not depend on. The model starts with stamp 1 and word 1 in row 0's next slot. The SRAM
  model's power-up contents are random and not seen at the ports, so the case reads 64 lines where the trace names
  one. In the cases run the trace follows the other cases and starts from a core reset, so the SRAMs hold their words,
  which is the core reset in mid-traffic of Replay sequences (case 1).
- pipeline, R4 off. The model's stamps come round after three advances, the design's after 256, so the case makes 256
  advances in all (about 8,500 cycles) to reach the trace's end.
- pipeline, case 5 off, and R7 and case 5 off. The model has five stamps and a pass of eight cycles, the design 256 and
  4,096. The cases make the trace's events in its order with the counts of the design: about 253 advances in the first
  pass, after which the port stays closed to the end of the second pass. R7's other half, a scrubber that takes only
  idle slots, cannot occur in the RTL, whose scrub slots are fixed by slot_count, so the case keeps the trace's reads
  in every cycle and only the reserve is seen.
- pipeline, relabel off. There is no trace, and the case follows Replay sequences (Relabel).
- pipeline, range rule off. The trace has three squashes: one before a pass start that relabels, and two after it, the
  second of which grows the range of the first of them over the relabeled committed stamp, as Replay sequences (Range
  rule and hole) gives. The case waits up to 4,096 cycles for the pass start.
- The messages model has no cycles. Its case 2 trace takes the write before the pulse and performs it after the
  advance, which the pipeline's drain misses only while the write is in the channel-port register or T1.
  trace_messages_c2 takes the pulse at the edge that captures the write, and trace_pipeline_c2 one edge later, as the
  pipeline trace does. Its R4 trace is driven in its own order, with each partner step as a flit.

Faulted copies
--------------

The RTL is frozen, so each rule is turned back in a copy. ``make -f tb/tb.mk bench-faults`` copies rtl/ into
FAULTS_DIR (build/bench_faults), applies one patch of tests/cases/ to each copy, builds the bench on it and runs the
runs named with the patch in tb/tb.mk. The target fails unless every run ends on BENCH FAIL after at least one
BENCH FAIL line. A crash, a pass or a time-out of 300 s fails it.

We ran it as ``nice make -j4 -f tb/tb.mk bench-faults FAULTS_DIR=<folder> BENCH_JOBS=2`` on the bench of this change,
and every run failed as it should. The five patches of the replay control and the bank pair that one bit a stamp
changed (replay_range, replay_relabel, replay_c5_reserve, replay_r3_ready, replay_r7_c5_reserve) were rewritten for
it and run again on the RTL of 52ec493 with ``FAULTS="..."``, and each failed with the first line given below. With
the locked bench as now copied (squashed stamps as one bit a stamp) the same five ran again on the RTL of cad0d67
(``make -f tb/tb.mk -j2 bench-faults BENCH_JOBS=2 FAULTS="..."``, 72 minutes), and each failed with the same number
of lines at the same first cycle, as the table gives (the two reserve faults' first lines no longer name a squash
entry). Each copy takes a full build of the bench (about 20 minutes on the loaded
machine), and each run less than a second.

========================== ============================== ====================== ======== ==============================
Patch                      Turned back                    Run                    BENCH    First line
                                                                                 FAIL
                                                                                 lines
========================== ============================== ====================== ======== ==============================
clock_gen_half_test_enable Every channel's half-rate gate resets                 16       cycle 7730: capture, offset 0:
                           with its test enable stuck at                                  lane 0 phy_tx_valid 0 after
                           0 (the surviving fault)                                        clk_scan edge 21 of its link
                                                                                          reset, expected 1 (low from
                                                                                          edge 4, high from edge 21)
replay_c1_init             Decision 1: no initialization  trace pipeline_c1      20 (run  cycle 27: lf_req_ready high 3
                           pass                                                  stopped) cycles after the core reset,
                                                                                          before the initialization pass
                                                                                          ends; then reads of random
                                                                                          words, line 000 first
replay_r2_drain            R2: local accesses leave the   trace pipeline_r2      3        cycle 566: lf_req_ready high
                           drain at their grant                                           in cycle 566, before the local
                                                                                          write taken at the pulse's T2
                                                                                          has left T5; the read then
                                                                                          returns word 0
replay_r3_ready            R3: lf_req_ready ignores a     trace pipeline_r3      8        cycle 568: lf_req_ready high
                           pending advance                                                in cycle 568, while the
                                                                                          advance waits for the local
                                                                                          write and the remote write of
                                                                                          the ending cycle
replay_c2_drain            Decision 2: the drain leaves   trace messages_c2      3        cycle 571: lf_req_ready high
                           out remote writes in the                                       in cycle 571, before the
                           channel-port register and T1                                   remote write of the ending
                                                                                          cycle captured at the pulse
                                                                                          has left T5; the write is
                                                                                          answered with stamp 1
                                                          trace pipeline_c2      3        cycle 572: the same line, one
                                                                                          cycle later
replay_r4_stamps           R4: the cycle field compared   trace pipeline_r4      2        cycle 867: the write of cycle
                           with committed_stamp, any                                      0 captured at the apply edge
                           other value waits                                              570 is not answered 300 cycles
                                                                                          later; at cycle 8773, 256
                                                                                          advances on, it is performed
                                                                                          under stamp 0
                                                          trace messages_r4      9        cycle 1006: writes of cycle 1
                                                                                          after the advance: lane 0 has
                                                                                          2 accesses unanswered 400
                                                                                          cycles later
replay_c3_squash_cycle     Decision 3: a pulse in the     trace pipeline_c3      6        cycle 582: lf_req_ready low in
                           lf_squash cycle taken, a local                                 cycle 582, after a pulse in
                           access's stamp taken at T1                                     the lf_squash cycle, which
                                                                                          belongs to the squashed cycle;
                                                                                          the local write then carries
                                                                                          stamp 2 where its own is 1
replay_c5_reserve          Decision 5: no stamp reserve   trace pipeline_c5      20 (run  cycle 1572: lf_req_ready high
                           at the local port or for the                          stopped) with 1 free stamps
                           relabel
replay_r7_c5_reserve       R7 and decision 5: as above,   trace pipeline_r7_c5   9        cycle 4596: lf_req_ready high
                           and an advance not held                                        with 1 free stamps
                           without a free stamp
replay_relabel             The relabel taken out          trace pipeline_relabel 4        cycle 4666: local read of line
                                                                                          20a: stamp 0, expected -1 or a
                                                                                          committed stamp held since
                                                                                          edge 4649
replay_range               Decision 8: a squash also      trace pipeline_range   2        cycle 4722: local read of line
                           sets the bit of the stamp                                      20d: word 00000000000000,
                           before its own, and a new                                      expected b52463f077f65f
                           committed stamp keeps its bit,
                           as a range grown over a
                           relabel's committed stamp
========================== ============================== ====================== ======== ==============================

The relabel copy fails first on the stamps in its responses: at the first pass start after the squashes began, the
scoreboard relabels and the copy does not, so reads and writes carry the old committed stamp. The run stops its
squashes at that first error, so the copy's lasting closure of the port, which is the model's liveness failure, is
not reached in the run. The R4 copy performs its waiting write in cycle 256, whose low eight bits are those of cycle
0, so only the count of advances in the case tells the two apart.

Three of the patches turn back less than the whole rule. replay_r2_drain lets local accesses leave the drain at their
grant, while remote writes still wait until they leave T5. replay_r7_c5_reserve takes out the stamp reserve and the
hold of an advance with no free stamp, but not the reserved scrub slot (see above). replay_r4_stamps makes the
channel-port register compare the cycle field with committed_stamp and hold any write that differs. The old partner
sent its guess of the stamp, which equals the cycle number until the first squash, so the bench's cycle numbers stand
for it in both R4 cases.

``make bench-extra-faults`` (tests/bench_extra.mk) does the same for the extra bench, in build/bench_extra_faults, and
is part of ``make ci``. Its one patch, port_register_notice_cycle_hold, makes the port register reload sq_cycle from
squash_pending_cycle in every cycle that is not a quarter edge and hold it at a quarter edge with only a pending squash,
so a squash in the cycle before a quarter edge is sent with the previous squash's cycle. On the working tree over
0de2472 the copy built in 19.5 s, and squash_notice_phases (seed 1) ended on BENCH FAIL with 20 lines, the first
``cycle 365: lane 1 squash notice for emulated cycle 0, pending squashes: cycle 2 (squash edge 357, phase 2)``. Every
other run of the extra bench passes on that copy.

Coverage and mutants
--------------------

CI runs signoff's coverage and mutants checks on vmb_top (``make signoff-ci``), and a whole sign-off run runs them at
both levels. Release 1.0's figures are in `Release 1.0 results`_, and the figures before and after the phases that
raised them are in the testbench's run record.

The resets run toggles clk_scan, so signoff's bench check needs the scan clock's period in the design description. With
``"period_ns": null`` for clk_scan it fails with ``fail clock/clk_scan: period_ns is null; the runs applied 5.0 ns``.
designs/vmb_top.json gives 5.0 ns, the scan clock's period in :doc:`specification`.

Coverage
~~~~~~~~

The bench at f17eae3 left three places, and we answered each:

- The clk_test arm of the clock mux, because no run used shift mode. reset_shift_mode now covers it.
- The wrapping arm of the squashed-range compare in the bank pair, because no range ran through stamp 255.
  squash_range_wrap now covers it.
- The hold arm of notice_pending in the framer (``else if (emit)`` not taken). It cannot be reached, as shown below.

The arm needs a half edge with link_reset_half low, started low and quarter_edge high. started is low only from a link
reset to the first half edge after link_reset_half falls. link_reset_half falls at a half edge E whose cycle has
link_reset low, and it was loaded high at the half edge before E, whose cycle had link_reset high. At that edge the
divider opened both gates and loaded quarter_enable high, so E is the next core edge and quarter_phase is high in the
cycle that ends at E. quarter_edge is therefore loaded low at E, and at the next half edge emit is high and started
rises. In shift mode every edge is a half edge and the same holds.

Surviving mutants
~~~~~~~~~~~~~~~~~

On the RTL of cad0d67 the draw is new. ``signoff run signoff/vmb_top.toml --only coverage,mutants`` at 012bef8, with
both benches, gave lines 100% (738), branches 99.7% (291 of 292, the framer's arm below), mutants 27 of 30 over all
modules and 19 of 20 in control logic, one more proved equivalent, and left top 2 and top 9 unanswered. With
squash_relabel_stamp added, the same command at 1ea29e9 (``--out`` a folder of our own, ``-j 2``, coverage 813 s and
mutants 1,324 s) gave:

=========== ================================ =========================================== =========================
Check       Result                           Figures                                     Survivors
=========== ================================ =========================================== =========================
coverage    pass                             100% of lines (738 of 738), 99.7% of
                                             branches (291 of 292)
mutants     pass                             28 of 30 over all modules (93.3%), 19 of 20 top 9, top 14, top 91
                                             in control logic (95%), one more proved
                                             equivalent
=========== ================================ =========================================== =========================

By the locked bench alone, which is what counts at a release, signoff gives 90% over all modules and 95% in control
logic. Top 2 is caught by ``vmb_order_tb.test=squash_relabel_stamp`` in mutants.csv.

=============== ====================================================== =================================================
Mutant          Change                                                 Outcome
=============== ====================================================== =================================================
top 2           committed_stamp's compare with stamp 178 stuck at 0 in caught by vmb_order_tb (squash_relabel_stamp):
                bank pair 5's stamp_squashed_d, so a relabel to stamp  local read of line 1ed returns the word before
                178 keeps its squashed bit                             the committed-cycle write
top 9           channel 2's half-rate epoch register stuck at 1        equivalent at vmb_top's ports, see below
top 14          release 1.0's top 11 under a new number                survives, see below
top 91          as release 1.0's top 91                                equivalent, see below
=============== ====================================================== =================================================

The table below is release 1.0's draw. Mutants are numbered as in signoff's draw. Each new check was seen to fail on
the mutant it targets, in a bench built from signoff's mutated netlist with ``+signoff_mutant=N``, at
``+verilator+seed+1``.

=============== ====================================================== =================================================
Mutant          Change                                                 Outcome
=============== ====================================================== =================================================
top 11          two_waiting of a channel response queue with count     survives, see below
                bit 1 stuck at 0
top 12          signature1 bit 150 stuck at 1 in one lane's lookup     caught by config (signature_sweep): lf_squash
                                                                       with no remote write that hits
top 24          channel 2's half-rate gate test enable stuck at 0      caught by resets (reset_shift_mode): lane 2
                                                                       phy_tx_valid high after 6 clk_scan edges,
                                                                       the others after 5
top 91          scrub_issue_row loaded at every edge except bank pair  equivalent, see below
                3's scrubber grant
top 99          clk_test of the clock mux stuck at 0                   caught by resets (reset_shift_mode): phy_clk
                                                                       pattern 0000
top 104         one channel's source_pointer never moves, so it takes  caught by order (fairness_banks): lane 3's
                the lowest of its granted banks                        read of bank 7 not answered in 2,000 cycles
top 108         bank compare of same_bank stuck at 1 in entry 2 of     caught by vmb_order_tb (r9_held_write): lane
                channel 2's request queue                              2, 2 reads ahead: a local read of line 645
                                                                       returns 00000000000000, not the word of the
                                                                       write that the lane reported taken before it
channel 0       bit 2 of the framer's outstanding count inverted       caught by link (link_credit_use): 8 responses
                                                                       held where the credit allows 12
channel 2       rx_gearbox word_valid stuck at 1                       caught by link (link_valid_low): freed count
                                                                       passes the accesses sent
channel 95      config_extract held stuck at 1                         caught by config (config_core_reset_none):
                                                                       access answered with an error
channel 97      config_extract core_reset_seen inverted                caught by config (config_one_lane)
channel 98      a response flit not counted as queued by the deframer  caught by link (link_valid_low): freed count
                                                                       passes the accesses sent
channel 100     cfg_valid loaded high instead of low in link reset     equivalent at vmb_top's ports, see below
channel 109     cfg_valid inverted                                     caught by config (config_one_lane)
=============== ====================================================== =================================================

The checks that no survivor targets were seen to fail on other faults. In a copy of the RTL whose bank pointers never
move, fairness_channels failed with ``lane 2 took 0% of bank 5 where round robin gives 25%``. With 400 words of
phy_rx_valid low asked of each lane, link_valid_low failed with ``lane 0: 300 words with phy_rx_valid low and 300
responses still to send``. With the halves split by bit 7 of H1, the sweep failed with ``signature 1 sweep over
indexes 0 to 127: no line for 128 of them``.

Top 91 is equivalent. scrub_issue_row is read only in the issue slot after its bank pair's scrubber grant, where
access_scrub masks it into t3_row, so only its value in the cycle C + 1 after a grant in cycle C matters. The RTL loads
scrub_row(C) at the end of C, and the mutant keeps what it loaded at the end of C - 1, scrub_row(C - 1). After every
edge with the core reset released, scrub_slot[b] is high only where slot_count = 2b and the initialization pass is
over, and after an edge in reset it is low. A grant in C therefore means slot_count(C) = 6, so slot_count(C - 1) is 5,
or 6 with the pass still running, and the reset was released at the end of C - 1. Then scrub_slot[3] was low in
C - 1, so the mutant did load at the end of C - 1, and scrub_slot[7], which needs slot_count 14, was low too, so
scrub_row did not move: scrub_row(C - 1) = scrub_row(C). Both give the same row in every reachable state. signoff's
proof starts from zeros without these invariants, which is why it stays undecided.

Top 9 is equivalent at vmb_top's ports. It holds channel 2's half-rate epoch register, epoch in vmb_link_control, at 1.
That register feeds only req_epoch and the transmit queue's compare with response_epoch. The top carries the epoch of an
access in its queues and returns it on rsp_epoch without reading it, so in the mutant every response to channel 2
carries 1 and the compare always passes. The mutant can therefore change only push, in a half period in which the RTL's
response register holds a valid response whose epoch is not the present one. That needs a change of epoch_core since the
access was taken, which comes only at a core reset or at the first edge L of a link reset.

- A core reset clears epoch_core and the top's rsp_valid at the same edge R. At R the response register samples
  rsp_valid and the epoch register takes its old value, so they agree. From the first half edge after R the epoch
  register holds 0, while rsp_valid stays low until accesses are taken again after the initialization pass, with
  the epoch then present.
- At L, epoch_core flips and the divider opens both gates, so L + 1 is a half edge and L may be one. link_reset_half
  rises at the first half edge from L on. If that is L, the epoch register still takes the old value at L, and the
  response register is held invalid from L + 1. If it is L + 1, the epoch register flips at that edge while the
  response register takes a response that the top launched before the reset. The RTL drops it and the mutant writes
  it into an entry, but at L + 2, a half edge because the gates are open, link_reset_half clears the pointers and the
  fill in both. That entry is written again before it is next the head, and the framer reads the head only while the
  fill is above 0.
- The top launches no response to channel 2 from the edge after link_up_q falls until the next session opens, and
  that session opens only when every access taken before the reset has left the top and had its response dropped
  (:doc:`interface`, Link sessions). The accesses of the new session are taken with the flipped epoch, which is the
  present one when their responses arrive.

In capture every edge is a half edge, so only the first case of a link reset occurs. The two designs thus drive the
same outputs in every state reached from the resets. A bench of the channel alone could see the mutant by driving a
response with the other epoch, but the top never sends one. signoff's proof reached its limit of eight time frames
without a result, so the mutant stays a survivor in its count.

The case of L + 1 does occur. In link_two_resets (seed 1), channel 2's response register held a response of the other
epoch in 8 half periods, each with link_reset_half high, in a build of our own that printed them. In the bench built
from signoff's mutated netlist, with a copy of vmb_order_tb that printed every PHY transmit word and the local port's
outputs in every cycle with lf_rsp_valid or lf_squash high or lf_req_ready low, runs link_two_resets (seed 1),
link_held_write, squash_entries (seed 1) and r9_held_write gave the same lines at ``+signoff_mutant=9`` as at
``+signoff_mutant=150``.

Channel 100 is seen on the channel's own cfg_valid during a link reset, but never at vmb_top's ports. It changes
cfg_valid only in a half period that starts at a half edge E with link_reset_half high before E. link_reset_half was
loaded high at the half edge before E from a cycle with link_reset high, and that edge opened both gates, so it is
edge E - 1. link_up is loaded with the inverse of link_reset at every core edge, so it is low after E - 1, link_up_q
is low after E, and the port register, which samples that half period at E + 1, takes cfg_valid only with link_up_q
high. The register that holds the configuration fields is loaded without
link_up_q, but vmb_config reads it only together with config_valid, which loads it again. The bench drives vmb_top
and does not reach inside it, so no run can see this mutant.

Top 108 has two effects in channel 2's queue. Every entry written while entry 2 is occupied waits for entry 2
whatever its bank. The interface allows this order, since requests to different banks may be answered in any order,
and the ports show it only as later responses, which the interface does not bound. A write in entry 2 also stops
being the youngest write of its bank when a write to any bank is enqueued. A local read of that bank enqueued
afterwards then records no wait for it and can be granted first. The write looked up the signatures before the read
was inserted, so no squash follows, and the run-ahead cycle reads the word from before a committed-cycle write. The
locked scoreboard accepts either word for a local read while a remote write of its line is in flight, because it does
not see when the top took the write (`What is checked`_), so only a bench that knows the write was taken first can
see it.

Top 11 is not answered. With two or three responses in a channel's response queue while one is on the port, the
mutant launches the next one a half period late. Its only effect is the time at which a response reaches the
channel, which the interface does not bound, and the channel's transmit queue hides it whenever it holds a response.
Every run passes on it, workload included (3.000). It stays as a survivor, within the bar of 26 of 30.

Gate-level channels
-------------------

``make bench-gates`` builds the bench on the top's RTL with every vmb_channel replaced by the channel's netlist
(GATES_NETLIST, by default the flow's final/vmb_channel.v), so that the lanes run on the kit's scan flops and clock
gates. This is also where signoff tests the channel's netlist, with the top's bench. tb/gate_models.py copies the
netlist with LVT and SLVT cells renamed to their RVT twins, and takes the combinational cells' models from the kit
without their specify blocks. The scan flop, the plain flop and the clock gate take the models in
tb/models/asap7_sequential.sv, because the kit describes them with UDP tables, which Verilator does not read. The build
takes about 14 minutes, most of it in the compiler on the tests' own code, and the nine runs 70 to 80 s.

While scan_en is high, every flop of a netlist takes the output of the one before it on its chain, so phy_clk,
phy_tx_valid and phy_tx_data carry chain bits. The resets run therefore checks the clocks in capture (scan_mode high,
scan_en low), in which every flop takes its D input on clk_scan in the RTL and in a netlist alike. The RTL ignores
scan_en, so what the phase proves there is the same. It then asserts both resets, shifts for 2,000 clk_scan edges with
random scan_in, and returns to func mode, where the resets must start the block from the chain data. Nothing is read
while scan_en is high, and the partners stay in reset, so no flit count runs. The failures that led to this are in the
testbench's run record.

Not checked
-----------

- The scan chains, which the scan shift simulation checks. The RTL ties scan_out low and ignores scan_en, so the bench
  reads no output while scan_en is high.
- ``make bench-gates`` with the capture edges and the traces. Sign-off's gatesim runs them on the channel's netlist
  as channel 0 and on the top's netlist with the channels as RTL.
- The launch time of a channel's responses (top 11 above), which the interface does not bound.
- The clearing of a squashed bit by a relabel, for most stamps. squash_relabel_stamp checks stamp 178 and
  squash_relabel_wrap the seven stamps that its relabels take after the allocations wrap, so a bank pair that kept the
  bit of another stamp at its relabel would pass both benches.
- The exact cycle of a remote access's T0, which the ports do not show. The R9 check compares the squash latency from
  the flit with and without a busy bank instead. The traces place T0 from the channel's latencies, 9 cycles after the
  phy_clk falling edge before the partner's word, and trace_pipeline_r4 holds it from one side, since its write is
  late only if captured at or after the apply edge. We saw the capture, take and apply edges of the traces that set
  them (R2, R3, case 2 twice, R4 and case 3) agree with the table of `Model-checker traces`_ once, in a build of our
  own that printed them from inside the design, which is not part of the bench.
- lf_req_ready high: the bench checks when it must be low, not that it rises as soon as it may.
- A change of sq_cycle between quarter edges while sq_valid is high. The channel's quarter-rate register samples it one
  core edge after the quarter edge that loads it, and a later squash can change it only after that sample, so no port
  shows such a change in a simulation without delays. The timing of that crossing is the static timing's.
- Merged squash notices. No run of the extra bench merges two notices, so the check's allowance for a merged notice
  is not exercised.
- Which of the answered-then-lost link resets catch the second write in the channel depends on the RTL's queue timing.
  The resets run fails only when none of the 16 does.
- The edge at which an advance is applied is not seen at the ports. With no local access and no committed-cycle write
  in flight, the bench applies it at the edge after it was taken, as the drain rule gives. Otherwise it takes the
  first cycle in which lf_req_ready is high again, so the tests pulse cyc_advance in traffic only while a squash
  entry is free.
