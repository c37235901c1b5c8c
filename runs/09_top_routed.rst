Top routed, ECO and sign-off
============================

The first routed top (flow of df5f9f5, RTL f807f8c) was signed off as a whole and showed five kinds of miss besides
the known size: setup at SS on extracted wires, a 1.02 ns shift-mode setup miss on scan_en, small hold misses at the
macros' inputs, slew on scan_mode's net, and missing wires and spacing faults in the GDS. This run rebuilt both levels
from a clean cache at the flow of dfe23ca (RTL f807f8c, unchanged since run 07), 4 threads for the channel and 8 for
the top, and carries the fixes below.

First routed top
----------------

Its whole sign-off run (flow of df5f9f5, stopped near its end) failed these items::

    slack       setup func SS -90.5 ps (355 endpoints), hold func FF -9.2 ps (SRAM addr_in, bank 6),
                hold func TT -0.6 ps (scan_in[9] to u_channel0), setup shift SS -1.02 ns (scan_en)
    electrical  slew at 18 pins, worst g_port[0].u_request_queue/_4984_/A 0.60 ns against 0.32;
                2,060 ports with no buffer (the PHY lanes)
    structure   54 constant outputs, 52 unread inputs (the local port's unused bits)
    gatesim     resets: phase reset_shift_mode, "lane 0 flit sent count 5 after 3 received: 1 lost"
    drc, lvs    14 wires missing from the GDS, M2 and M3 corner spacing and V1 enclosure

- Setup. The router's parasitics read 90 ps worse than the global route's estimate. An ECO stage now swaps every
  cell on a path within 10 ps of missing to its SLVT twin, which has the same footprint, on extracted parasitics, a
  round at a time. On that database it took setup from -90.5 ps to +10.0 ps with 1,920 swaps (SLVT 5.6% of cells).
  The resizer's own swap crashed on the routed database, in a global-routing callback of swapMaster.
- GDS. extract_parasitics drops the router's patches from the database it runs in, and the ECO stage, which
  extracted in its own session, had written that database. Extraction now runs in a session of its own that writes only the SPEF (flow/extract.tcl).
- scan_en. Held constant by the functional constraints, it was buffered for load alone, as a chain of 28 buffers. It
  now gets a tree at placement (flow/fanout_tree.tcl): the buffers that global placement's repair left on it are taken
  out, and its loads are split by location into groups of 16, level by level.
- Hold at the macros. The top's hold_margin (20 ps) becomes the hold uncertainty at the SRAMs' and channels' clock
  pins, and every other endpoint keeps 8 ps. The same margin on every endpoint was tried first and inserted 10,746
  hold buffers at FF, against 976 at 8 ps, so that run was stopped.
- Bench. The shift-mode phase drove scan_en high and read the lanes, which in a netlist carry chain bits. It now
  checks the clocking in capture (scan_mode 1, scan_en 0), shifts with both resets held, and reads nothing while
  scan_en is high (see the test plan).
- Structure. The unused bits are listed under [[allow]] with the interface's reasons.

Two more changes came from this run itself: a macro feed gets a delay stage only while the stage brings it nearer its
target (bank pair 3's SRAMs had been put 30 ps past theirs), and the fanout tree takes the earlier buffers out on the
database, because remove_buffers matched none of the top's escaped names and stripped all 17,297 buffers of the
design. That placement was stopped.

Stages
------

============================ =========== ========== ======== ==================================================
Stage (top, 8 threads)       WNS (ps)    TNS (ps)   Failing  Notes
============================ =========== ========== ======== ==================================================
placement                    -0.4        -0.4       1        scan_en: 263 earlier buffers out, 783 in 3 levels
tree and repair              +9.0        0.0        0        registers 240.7 to 321.4 ps with the SRAM pins
hold, func, FF               -           -          -        1,409 buffers, +7.7 ps
hold, shift, FF              -           -          -        25 buffers, +8.0 ps
global route                 -0.4        -          -        0 overflow, 24.0% usage, 813,248 um
extracted, before the ECO    -33.4       -1,071.5   105
ECO, SLVT swaps              +11.9       0.0        0        1,157 then 8 cells swapped
============================ =========== ========== ======== ==================================================

The fanout tree took 34 minutes of the placement stage, because each insert_buffer re-estimates the root net, which
starts with 11,731 pins. Detailed routing took about 110 minutes on 8 threads and ended with no violations (41,195
after the first iteration). The run's log lines are in build/, not committed.

Sign-off
--------

``signoff run signoff/vmb_top.toml --record`` on this run (47 minutes, 12 cores), figures as written to
runs/signoff.csv::

    setup_slack_ns=0.009795 hold_slack_ns=-0.015839 cell_area_um2=10945 die_area_um2=55360
    wire_length_um=6.6656e+05 power_mw=171.19 timed_endpoints=66049 synth_cells=75660

gatesim, lvs, equiv, structure and every layout check passed. Most items failed only on pending rows that had come
to pass, which are now removed. The misses left:

- size: 69,564 logic cells against 51,000.
- slack: hold at FF -15.8 ps at 20 SRAM data inputs, worst g_bank[7].u_bank_pair/u_current/u_ram/wd_in[60]. The
  outer pairs' SRAM clocks arrive up to 66 ps late, so their inputs need more hold room than the 20 ps given.
- electrical: 2,060 PHY ports with no buffer, and slew at 65 pins (SS, worst 0.75 ns) on scan_mode's net, which the
  placement's repair leaves alone while case analysis holds it constant.

Own scripts
-----------

``make own-signoff -k -j 6`` on the outputs of that sign-off run (its final netlists, its parasitics and its routed
databases; 24 minutes, 2 threads a job), with the flow of 482550a:

=============================== ======= =====================================================================
Script                          Result  Lines
=============================== ======= =====================================================================
reset-sim, RTL                  pass    632 cycles, 9,232 output checks, 0 failures
reset-sim-final, both netlists  pass    632 cycles, 9,232 output checks, 0 failures
scan-sim vmb_channel            pass    4 chains, 2,710 scan flops, 0 unknown after the flush
scan-sim vmb_top                pass    24 chains (8 to 23 through the channels), 22,567 scan flops
clock-report vmb_channel SS, FF pass    266,419 crossing pairs, worst difference -11.5 ps (SS), -10.5 ps (FF)
clock-report vmb_top SS, FF     pass    11,727 registers at 300.4 to 328.6 ps (SS), skew 28.1 ps; no crossings
clock-report flat SS, FF        pass    1,074,060 crossing pairs, worst 81.3 ps (SS), 58.1 ps (FF), limit 100;
                                        core skew across the hierarchy 83.4 ps (SS) against 100
flat-timing func SS             FAIL    setup -6.2 ps, -9.8 ps in all, 2 endpoints of clk_half1
flat-timing shift SS            pass    every path met
flat-timing func FF, shift FF   FAIL    hold -15.8 ps, -139.3 ps in all, 20 endpoints (the SRAM inputs above)
utilization                     pass    channel 62.0% (at most 63.0), top 55.2% (at most 57.0)
Vt share                        pass    SLVT 0.0% of 15,379 channel cells, 4.5% of 81,723 top cells
bad-input cases                 pass    each of the 7 cases fails as it should
=============================== ======= =====================================================================

The flat setup miss runs from g_port[1].u_response_queue/_5628_ into channel 1's transmit queue, a register on
clk_half1. The top's own timing reads the same path at +66.1 ps: the channel's timing view gives the pin a fixed setup
time taken from a sharp edge, while flat timing sees the top's slew at the pin (0.17 ns from an AOI22x1), which slows
the channel's three hold buffers behind it from 27.5 to 81 ps, and the divided clock's uncertainty of 53 ps against
clk_core's 27. Run 10 answers it in the top's ECO.
