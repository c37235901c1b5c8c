Testbench runs before release 1.0
=================================

The runs of the testbench that changed it or the RTL, oldest first. The bench and the checks as they stand, with
release 1.0's results, are in :doc:`../doc/verification`.

New replay rules
----------------

The replay rules changed in two ways: the seed enters H0 through the high address bits and H1 has no seed, and bank
pair k's scrubber is granted at slot_count = 2k, so the pass ends at bank pair 7's row 255 step, at the edge at which
the next pass starts. We ran the nine runs of the bench at 428a8f6 on the RTL at d7c1b91, which has both changes
(``make bench-build bench-run BENCH_DIR=build/b2/bench``), and again on the RTL at 2b920fe, which has neither. A second
build, on d7c1b91 with edits to three RTL files not yet committed, gave the same results and lines.

========= ================ ====================================================================================
Run       RTL d7c1b91      RTL 2b920fe (old hashes and scrubber)
========= ================ ====================================================================================
workload  pass             pass
resets    pass             pass
squash    fail             fail: cycle 8461, lf_req_ready high with no free squash entry
advance   pass             pass
config    fail             fail: cycle 3757, lane 0 write to line 264 hit the signatures and no squash followed
link      pass             pass
order     pass             pass
stamps    fail             fail: cycle 16653, lf_req_ready high with no free squash entry
cases     pass             fail: cycle 809, the write to line 78a should have squashed
========= ================ ====================================================================================

On d7c1b91 the three failures have one cause. Each run's first line is::

  squash  BENCH FAIL cycle 4379: lf_req_ready high with 241 free stamps and no free squash entry
  config  BENCH FAIL cycle 4682: lf_req_ready high with 234 free stamps and no free squash entry
  stamps  BENCH FAIL cycle 12862: lf_req_ready high with 138 free stamps and no free squash entry

In the squash run the initialization pass ends at 282, so the passes start at 283 and 4379. Four squashes between 514
and 1126 take all four entries during the first pass. They become draining at 4379 and are free only at 8475, one full
pass later. The RTL opens the port at 4379, so it frees them at the edge at which the first pass ends and the second
starts, as if the start acted first. The config run fails in the same way at the squash that takes the last entry after
4379, and the stamps run after the pass start at 12571. Before that cycle the config run had passed its six seed changes
and the first of its four false-hit sequences. This is a fault of the RTL, because :doc:`../doc/replay` frees a range
only once a pass that began after its squash has restored every line, and a line scrubbed before the squash can still
carry the stamp. The model's self-test shows such a line read as committed when the start acts first. Each of these runs
stops after 20 errors, so its later phases were not checked.

On 2b920fe the config and cases runs fail on the false hits that only one seed makes, as they should, and the squash
and stamps runs on the ranges that the old pass end freed 14 cycles before the new one.

The workload run gives FIGURE accesses_per_cycle 3.000 against the goal of 3.0 (2.997 on 2b920fe). In its window the
four lanes sent 8,000 accesses in 4,000 cycles with no flit held back for credit, and the local port took 3,999 of the
4,000 that it offered. The costs are FIGURE advance_cycles 11.8 (13.5 on 2b920fe) with a longest closure of 13 cycles,
and FIGURE squash_cycles 0.0. The nine runs took 0.7 s together.

The squash run found that a squashed range could be extended over a committed stamp. A relabel at a pass start falls
between the allocation of the run-ahead stamp and its squash, so the next squashed stamp is two past the range's last,
and the range then held the relabeled committed stamp: lines written under it read as squashed, and the squash run read
older words at cycle 16821. The rule in :doc:`../doc/replay` now extends a range only with the stamp right after its
last. The model's self-test shows the same fault under the old rule.

Before the change to the replay rules, all nine runs passed with FIGURE accesses_per_cycle 2.994 and advance_cycles
9.2, and we ran signoff's design, bench, coverage and mutants checks on them, through a configuration that differs
from signoff/vmb_top.toml only in naming the runs. These checks have not been run since the change.

=================================== ========= ====================================================================
Check                               Result    Figure
=================================== ========= ====================================================================
bench                               pass      nine runs, 1.04 s of simulation
coverage                            pass      99.7% of lines, 98.8% of branches
mutants                             pass      28 of 30 over all modules, 18 of 20 in control logic
=================================== ========= ====================================================================

The four survivors are the test enable of a divider clock gate and the scan input of the clock mux, which only shift
mode uses, and two round-robin pointers of the request crossbar, whose arbitration order the specification leaves free.

Scoreboard fallback, runs at a8c20b4
------------------------------------

We ran the nine runs of the bench at a8c20b4 on the RTL as last changed at f807f8c, in two builds. The plain build is
``make bench-build bench-run BENCH_DIR=build/b3/bench``. The coverage build is the one that signoff makes of the bench,
Verilator with line coverage, ``--x-initial unique`` and ``--x-assign unique``, run with ``+verilator+seed+1``, 2 and
3. We built it from signoff's own commands with an output folder of our own.

========= ============ ======================== ===========================================================
Run       Plain build  Coverage build, seeds    Figures
                       1, 2 and 3
========= ============ ======================== ===========================================================
workload  pass         pass                     accesses_per_cycle 3.000, advance_cycles 13.5 (12.2 in the
                                                coverage build), squash_cycles 0.0
resets    pass         pass                     10 of 16 link resets lost the second write
squash    pass         pass
advance   pass         pass
config    pass         pass
link      pass         pass
order     pass         pass
stamps    pass         pass
cases     pass         pass
========= ============ ======================== ===========================================================

The nine runs took 2.6 s together in the plain build, and 6.2 s for all three seeds in the coverage build, at most
2.1 s a seed.

Before this change the coverage build, on the RTL at 7085807, failed the resets run at all three seeds with the same
first line::

  BENCH FAIL cycle 4475: lane 2 read of line 671: word 218f049af8c9ad, expected 00000000000000 or another candidate

Lane 2 sent a write to line 671 (tag 33) at cycle 3529 and a second one (tag 44) at 3565. Tag 33 was answered at 3569,
and tag 44 was still in channel 2 when the reset_link2_phase0 reset emptied it, so the line held tag 33's word, as
:doc:`../doc/interface` allows. The scoreboard had replaced the line's candidates with tag 44 when it was sent and kept
the word from before tag 33 (0) to fall back to. Tag 33's response did not move that fallback, so when the link reset
dropped tag 44 the line went back to 0 and tag 44, and tag 33 was lost from the model.

The scoreboard now moves the fallback at every answered write while later writes to the line are in flight. The new
fallback is the answered write and any write of another source answered since it was sent, because those may have been
performed after it. Reading the model turned up two more ways in which a link reset lost a word, neither seen in a run:

- The reset dropped and re-added a lane's writes one at a time, so with two unanswered writes of one lane to a line the
  candidates never emptied and the word from before both was lost. It now drops all of the lane's writes first.
- It dropped writes sent before the link was seen up by their write_id of 0, which the line's own word also carries.
  These writes are already candidates, and the reset now leaves them.

The resets run gained the case reset_link_answered_then_lost, so that it no longer depends on random traffic. On each
lane, the local port writes to one bank while the lane reads that bank, and the lane's two writes go to another bank.
The reads are meant to back up in the top's request queue, which the first write can pass because the queue issues out
of order across banks, while the second waits behind more of them. The lane is reset as soon as the first write is
answered. We ran the case on the scoreboard before the change, in the plain build at f807f8c with ``+verbose``:

============================ ============================================================================
Scoreboard                   resets run
============================ ============================================================================
before the change            fail: 10 of 16 link resets lost the second write, and all ten lines read as the
                             first write failed from the lane and from the local port, the first at cycle 8137
after the change             pass, with the same 10 of 16
============================ ============================================================================

Coverage and mutants with the new phases
----------------------------------------

CI runs signoff's coverage and mutants checks on vmb_top (``make signoff-ci``), and we also ran the mutants check of
vmb_channel. All figures below are on the RTL as last changed at f807f8c, run with ``-j 4`` into output folders of our
own. The first column is the bench at f17eae3, the second the bench with the phases named in the runs of
:doc:`../doc/verification`.

=================================== ========================= =========================
Figure                              Bench at f17eae3          New phases
=================================== ========================= =========================
vmb_top lines                       99.7% (793 of 795)        100% (795 of 795)
vmb_top branches                    99.0% (304 of 307)        99.7% (306 of 307)
vmb_top mutants, all                27 of 30                  29 of 30
vmb_top mutants, control            17 of 20                  19 of 20
vmb_channel mutants, all            28 of 30                  30 of 30
vmb_channel mutants, control        15 of 20                  19 of 20
signoff-ci run time                 5 min 49 s (no coverage)  5 min 9 s with coverage
=================================== ========================= =========================

signoff runs the checks side by side, and most of their time goes to compiling the bench, so the run time follows the
machine's load more than the bench (load average 4 in the first run and 7 in the second).

The resets run now toggles clk_scan, and signoff's bench check then needs its period in the design description. With
``"period_ns": null`` for clk_scan it fails with ``fail clock/clk_scan: period_ns is null; the runs applied 5.0 ns``.
The second column was run with 5.0 ns there, the scan clock's period in :doc:`../doc/specification`.

Shift mode on the channel's netlist
-----------------------------------

Shift mode in the resets run used to hold scan_en high from start to end. The RTL has no scan flops and ignores
scan_en, so there the phase ran the design's functions on clk_scan. In a netlist every flop then takes the output of the
one before it on its chain, and phy_clk, phy_tx_valid and phy_tx_data carry chain bits. On the channel's final netlist
the resets run failed in reset_shift_mode with 59 errors, among them::

  BENCH FAIL cycle 7730: lane 0 flit edfdb5f7fffefdffffffffffffdff7ff has a bad CRC
  BENCH FAIL cycle 7730: shift mode: lane 0 phy_clk pattern 0100 over four clk_scan periods
  BENCH FAIL cycle 7730: shift mode, offset 0: lane 1 phy_tx_valid low after 2 and high after 1 clk_scan edges,
  where lane 0 took 4 and 2 at offset 0

The partners were still up when the chains began to move, and took the chain bits as flits. On the first routed top,
where the channels stay RTL, signoff's gatesim check failed the same phase with ``lane 0 flit sent count 5 after 3
received: 1 lost``. We have not run that netlist. From the RTL, the top's port registers shift there, so a channel can
take chain bits as responses. With its gates held open the framer then sends a flit at every clk_scan edge, while the
partner reads one PHY word in four, so counted flits pass unseen.

The phase now checks the clocks in capture (scan_mode high, scan_en low), in which every flop takes its D input on
clk_scan in the RTL and in a netlist alike. The RTL ignores scan_en, so what the phase proves there is unchanged. It
then asserts both resets, shifts for 2,000 clk_scan edges with random scan_in, and returns to func mode, where the
resets must start the block from the chain data. Nothing is read while scan_en is high, and the partners stay in reset,
so no flit count runs.

==================================== ========================== ==================================================
Resets run                           RTL                        Channel netlist
==================================== ========================== ==================================================
Shift with scan_en high throughout   pass                       fail, 59 errors in reset_shift_mode
Capture, then shift under both       pass, phy_tx_valid low     pass, phy_tx_valid low after 4 and high after 5
resets                               after 4 and high after 5   edges, and changed at 1,904 of the 2,000 shift
                                     edges, and changed at 1    edges
                                     shift edge (its reset)
==================================== ========================== ==================================================

Both benches ran on the RTL at 1af3df4 and the channel's final netlist as the flow wrote it from that RTL. With the new
phase both checked 15,458 responses in the resets run, and 10 of 16 link resets lost the second write. All nine runs
pass on the RTL (5.5 s) and on the netlist (80 s), with accesses_per_cycle 3.000 in both, and the resets run passes on
both from three random starts (``+verilator+rand+reset+2`` with seeds 1 to 3) and from all ones. We also ran the phase
on two faults put into copies of the RTL. With the clock mux's clk_test stuck at 0 the resets run failed in
reset_shift_mode with 52 errors (phy_clk pattern 0000, phy_tx_valid did not follow its link reset). With the test enable
of every channel's half-rate gate stuck at 0 it passed: phy_tx_valid rose after 6 edges in every channel and offset
alike, and the phase compares channels and offsets only with each other. The phase now checks the exact edges of
its capture edges and fails on that fault (Capture edges and Faulted copies in :doc:`../doc/verification`).

Runs with the traces and the capture edges
------------------------------------------

We ran the bench at e9c6640 on the RTL as last changed at f807f8c, with output folders of our own:
``make test BENCH_DIR=<folder> BENCH_JOBS=2`` (the model's self-test, the cases check and the nine runs), the traces
run alone, and the resets, cases and traces runs from three random starts (``+verilator+rand+reset+2`` with seeds 1
to 3) and from all ones. Then ``nice signoff run signoff/vmb_top.toml --only bench,coverage,mutants --out <folder>``.

================================= ========== ==========================================================================
Run                               Result     Figures
================================= ========== ==========================================================================
model self-test, cases check      pass       18 tests
nine runs, plain build            pass       3.6 s together; accesses_per_cycle 3.000, advance_cycles 13.5,
                                             squash_cycles 0.0
resets                            pass       0.24 s; phy_tx_valid low at edge 4 and high at edge 21 in every lane and
                                             phase; 15,458 responses
cases                             pass       0.79 s, about 51,700 cycles; 1,804 responses, 264 squashes, 787 advances,
                                             5 relabels
``+test=traces``                  pass       0.68 s, 1,649 responses, 261 squashes, 779 advances
resets, cases, traces from random pass       every start
starts and all ones
signoff bench                     pass       nine runs, 2.9 s of simulation, 135 s with its build
signoff coverage                  pass       100% of lines (795), 99.7% of branches (306 of 307, the framer arm shown
                                             unreachable under Coverage in :doc:`../doc/verification`)
signoff mutants                   pass       29 of 30 over all modules, 19 of 20 in control logic; survivors top 11
                                             and top 91, as before
signoff verdict                   PARTIAL    bench, coverage and mutants pass, in 5 min 54 s at a load average of 14 to 17
================================= ========== ==========================================================================

The plain build took 19 minutes on the loaded machine, nearly all of it in the compiler. Each faulted copy of
:doc:`../doc/verification` takes one such build.
