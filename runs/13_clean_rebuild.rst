Both levels from a clean checkout: fanout cap, routed-database ECO with hold buffers
===================================================================================

The first `make signoff` from a clean checkout with an empty cache (RTL f807f8c). It runs the flow of bae4978, which
caps fanout at 32 in placement's and global routing's repair on the top and repairs hold last in the routed-database
ECO, with the floorplan fix of d32edec below. The channel runs at 4 threads and the top at 8.

A floorplan that did not repeat
-------------------------------

A first clean rebuild, of a1769eb, gave the channel byte for byte as run 12 (8_final.odb, GDS, LEF, Liberty and
netlist compared by checksum), but not the top: its floorplan put the two SRAMs of banks 0 to 2 and 4 to 6 the other
way round from run 12's::

    run 12:  g_bank[0].u_bank_pair/u_current/u_ram placed ... (3.888um, 123.576um) ... Orientation R180
    rebuild: g_bank[0].u_bank_pair/u_next/u_ram placed ... (3.888um, 123.576um) ... Orientation R180

floorplan_top.tcl sorted each pair's database handles, whose names follow their addresses. That top came out of
placement at -21.6 ps (111 endpoints), against -1.5 ps for the same placement stage on run 12's floorplan. The
floorplan now takes each pair in instance-name order (u_current west, u_next east; d32edec). That rebuild's detailed
routing was then killed by the kernel's out-of-memory handler (27.7 GB resident) when the second rebuild's detailed
routing started beside it: the top's detailed routing needs about 27 GB, so two cannot run side by side on this
machine's 47 GB.

The run
-------

`make signoff` on a clean checkout of d32edec with an empty cache took 239.5 minutes, from 09:26 to 13:25:

======================== ========== =================================================================================
Stage                    Ended      Result
======================== ========== =================================================================================
channel, to its views    09:48      byte for byte as run 12's
top placement            09:59      -3.7 ps (18 endpoints), 82,558 cells, 10,844 um2; repair found 536 fanout
                                    violations and inserted 849 buffers in 544 nets
top tree, hold stages    10:13      hold at FF +8.0 ps in the stage's estimate
top global route         10:22      no overflow; setup +1.9 ps
top detailed route       11:31      0 violations
ECO, setup swaps (SS)    11:33      no pin over a slew or capacitance limit (run 12: 161 before its swaps);
                                    2,166 cells to SLVT, setup +9.4 ps, 5,516 cells on SLVT
ECO, hold (FF)           12:46      func hold -5.6 ps on the extraction; 10 threshold swaps in five rounds took it
                                    to -1.9 ps, then 62 hold buffers, 5,186 nets routed again, 0 routing violations,
                                    0 unrouted nets, hold +5.1 ps in the stage's estimate
final, GDS, views        12:49
======================== ========== =================================================================================

Sign-off
--------

Whole runs with --record (runs/signoff.csv)::

    SIGNOFF PASS vmb_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    FAIL  electrical   13 of 14 items passed, 341 s
            fail pending/*: nothing fails under the pending row vmb_top:electrical: remove the row
    FAIL  slack        35 of 36 items passed, 346 s
            fail hold/shift/FF: -0.002784 ns (at least 0), lf_req_data[52] to u_local_port/_1885_/D; 3 of 37752 endpoints miss, by 0.003379 ns in all
    SIGNOFF FAIL vmb_top (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

- Electrical: every slew, capacitance and fanout item passes. The one failing item is the pending row of run 12,
  which the run found with nothing under it; the row has been removed. The fanout cap split the four nets of run 12.
- Slack: setup +4.8 ps (SS), func hold at FF +0.8 ps, and shift hold at FF -2.8 ps at three lf_req_data inputs into
  u_local_port's scan flops. The input budget is referenced to the clock pin of a register in
  g_port[3].u_response_queue; the path has two buffers. The routed-database ECO reads func mode only, so it never saw these endpoints. The miss is the row
  vmb_top:slack in signoff/pending; the fix is a shift-mode pass in the ECO's hold repair, not yet written.
- `signoff run --release` on the channel's outputs (byte for byte the same in both rebuilds): SIGNOFF PASS, 28
  passed.

Not run
-------

- The top's sign-off with the stale row removed and the slack row added (expected SIGNOFF OPEN on slack alone).
- `make handoff`, `signoff run --release` at the top, and the crossing report on these layouts.

Own scripts on run 13's outputs
-------------------------------

`make -k own-signoff`, started by hand once `make signoff` had stopped::

    RESET SIM PASS (RTL and final netlists); scan_sim vmb_channel and vmb_top: every chain shifts its pattern: PASS
    clock_report vmb_top SS: insertion 287.2 to 323.9 ps, skew 36.7 ps: PASS (FF: 173.8 to 204.0 ps, 30.2 ps)
    clock_report flat SS: 1074060 crossing pairs, worst crossing difference 46.2 ps: PASS (FF: 35.8 ps)
    flat_timing func SS, shift SS, func FF: every path met: PASS
    flat_timing shift FF: hold WNS -2.4 ps, TNS -2.5 ps over 2 endpoints of clk_scan: FAIL
    utilization vmb_top: 55.8% against at most 57.0%: PASS; vmb_channel: 62.0% against at most 63.0%: PASS
    SLVT share of 85206 cells: 6.5% against at most 25%: PASS (channel 0.0%)

SRAM leads at SS are 30.5 to 54.6 ps (pairs 6 and 7 under 40), at FF 17.3 to 43.5 ps; the channel pins arrive 13.3
to 29.7 ps after their target at SS and 8.4 to 23.6 ps at FF.
