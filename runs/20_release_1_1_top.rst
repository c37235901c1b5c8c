Third whole 1.1 run: the top through its ECO stages
===================================================

Run
---

``make signoff`` on a clean checkout of 15bad6b (flow d46d78b: the ECO's repair steps free of the guides, and the
tree's leaf drivers sized against 68 ps of clock slew) with an empty cache, on a new machine of 15 cores and 47 GB,
started at 03:40. The channel ran at 8 threads, the top at 12, and the channel's sign-off beside the top's flow. The
top's functional hold ECO failed, as in run record 17, and the run was brought twice to a new flow commit in the same
checkout and cache, where `make signoff` rebuilt only the stages whose inputs had changed (content stamps):

- at 06:37, to 62d7e85: the ECO routes in a session of its own (cause below);
- at 07:00, to e932e05: the functional hold ECO puts repeaters on the nets that the swap stage left over a slew limit
  at SS (below).

So this run is not the clean run that closes release 1.1: the channel and the top up to the setup swaps were built
from the clean checkout, and the top's ECO stages and everything after them at the later commits.

======================== ========== ============================================================================
Stage                    Ended      Result
======================== ========== ============================================================================
channel, to its views    03:57      hold ECO: no miss at FF, wires kept
channel sign-off         04:21      SIGNOFF PASS with --record (27 passed), clock slew within its limit
top placement            04:10      72,121 cells
top tree                 04:26
top hold, func (FF)      04:27      567 hold buffers (run record 17, before the gate-unit scan order: 3,386)
top hold, shift (FF)     04:28      24 hold buffers
top global route         04:40      no overflow, usage 25.6%, setup -17.8 ps after repair (run record 17: -36.7)
top detailed route       05:42      33,735, 10,508, 9,270, 760, 87, 7, 4, 4 and 0 violations after its
                                    iterations; 62 minutes (run record 17: 90)
top setup swaps (SS)     05:45      extracted setup -73.5 ps over 549 endpoints before; 7,045 cells on SLVT in
                                    all; setup +9.0 ps; 8 pins of one net still over the slew limit
top hold ECO, func (FF)  06:14      failed: 59 routing violations after 40 steps (below)
======================== ========== ============================================================================

From 07:00 at e932e05:

======================== ========== ============================================================================
Stage                    Ended      Result
======================== ========== ============================================================================
channel sign-off again   07:39      SIGNOFF PASS with --record (27 passed; make signoff runs it each time)
top hold ECO, func (FF)  07:28      2 swaps, 1 repeater, 6 hold buffers; routed clean in a second session
top slew check (SS)      07:33      0 pins over a slew or capacitance limit at SS on the new extraction
top hold ECO, shift (FF) 07:35      2 swaps, no hold miss at FF (worst +2.2 ps), wires kept
final, GDS, views        07:40
top sign-off             08:16      SIGNOFF FAIL: 28 passed, clocks failed (below)
======================== ========== ============================================================================

The channel
-----------

The channel came out as in run record 19 up to its tree, and with the 68 ps leaf limit its clock slew now passes
sign-off at TT. Its figures, from sign-off's report (runs/signoff.csv, channel rows):

========================== =============== ===============
Figure                     Release 1.0     This run
========================== =============== ===============
power_mw                   4.82            3.13
clock_power_mw             1.44            0.60
sequential_power_mw        1.93            1.11
combinational_power_mw     1.45            1.41
leakage_power_mw (TT)      0.01            0.01
synth_cells                14,008          11,987
placed cells               15,418          14,532
cell_area_um2              2,244.2         2,123.8
die_area_um2               3,592.8         3,338.5
utilization, routed        67.2%           69.2%
setup slack, func SS       +18.1 ps        +31.3 ps
hold slack, FF             +4.8 ps         +4.0 ps
========================== =============== ===============

`signoff run signoff/vmb_channel.toml --release -j 2 --out build/release/vmb_channel` on the same outputs::

    SIGNOFF PASS vmb_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The ECO's routing
-----------------

The functional hold ECO found -2.2 ps at FF on the extraction, took two cells to a slower twin and added 6 hold
buffers (61 new cells with the legalized neighbours, 64 nets routed again, 78,955 kept). The router stopped on a pin
without access point (DRT-1231, g_port[3].u_response_queue/g_entry[4].u_word/_132_/SE, on scan_en_tree_1_734__net),
the stage took that net's wires off and ran the router again in the same session, as designed. That second attempt's
first step left 132 violations, its second 59, and its next 38 steps took no time and left 59.

Run record 17 had stalled the same way at 223, after two such restarts in one session; the trial of run record 19,
which converged, had taken the refused nets' wires off before the router's first run. A trial on this run's state,
written just before routing with scan_en_tree_1_734__net's wires taken off, routed in a new session:

=========================================== ============ ========
Step                                        Violations   Time
=========================================== ============ ========
1, nets without wires (rip-up mode 3)       73           294 s
2, repair (mode 0, free of guides)          6            52 s
3, repair, rip up near violations (mode 2)  0            19 s
=========================================== ============ ========

Its peak memory was 17.7 GB, against 32.1 GB in the stage's own session. So the router, run again in a session after
a failed attempt, keeps something of that attempt that it cannot repair. eco_repair.tcl now writes the state and runs
the router in a session of its own (eco_route.tcl), and a retry after a pin without access point starts a new one
(62d7e85). A repair step that leaves the count where it was is followed by one in rip-up mode 2, after the trial.

In the run brought to 62d7e85, the stage's first routing session again stopped on the same pin, the stage took the
net's wires off and started a second session, which went to 73, 6, 3 and 0 violations in four steps (mode 0 only),
398 s, with no unrouted net and no antenna violation.

Slew at SS
----------

The setup swaps left 8 pins over the slew limit at SS on the extracted wires, all loads of one net:
u_request_crossbar/net14543, driven by an SLVT BUFx6f at (267, 87) um and loading eight AO221 inputs at x = 136 to 161
um, with 40.7 fF of wire. The driver's output read 25.9 ps and the far pins up to 380.2 ps against 320, so the wire,
not the driver, sets the slew, and the swap stage can only change drivers. Sign-off's electrical check would fail on
it. The functional hold ECO now reads the swap stage's report of the pins left over a limit, and gives each such net
a repeater of its driver's threshold halfway between its driver and the centre of its loads, which drives every
load; that stage routes it with the hold buffers. Its session is at FF, so the stage after it (setup_slacks.tcl, at
SS on the new extraction) reports the pins over a limit again (e932e05). ``insert_buffer`` without -buffer_name
crashed this OpenROAD (signal 11 in makeNewInstName), so the stage names the repeater.

In the run brought to e932e05, the stage put one repeater on that net (BUFx6f on SLVT at (208.9, 96.9) um), with the
same two swaps and 6 hold buffers: 65 new cells, 65 nets routed again. Its first routing session stopped on the same
pin, and the second went to 141 and then 0 violations in two steps, 835 s, with no unrouted net and no antenna
violation.

Top sign-off
------------

``signoff run signoff/vmb_top.toml --record`` on the outputs of e932e05::

    FAIL  clocks       8 of 10 items passed, 2018 s
          fail slew/func/TT: 63.071 ps (at most 60), u_local_queue/g_payload[12].u_payload/_237_/CLK; 6 of 12043 pins over
          fail slew/shift/TT: 63.071 ps (at most 60), u_local_queue/g_payload[12].u_payload/_237_/CLK; 6 of 12043 pins over
    SIGNOFF FAIL vmb_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed, the goals among them (5 of 5). So these figures come from a run that is not signed off,
and `make signoff` stopped there: the own scripts were run by hand on the same outputs (below), and neither
`make handoff` nor `signoff run --release` at the top was run.

=============================== =============== ===============
Figure (sign-off's report.json) Release 1.0     This run
=============================== =============== ===============
power_mw                        171.9           149.6
macro_power_mw                  126.7           120.0
own logic, power - macro        45.1            29.6
clock_power_mw                  14.3            6.5
sequential_power_mw             17.6            10.5
combinational_power_mw          13.3            12.5
leakage_power_mw (TT)           2.2             2.2
synth_cells                     75,660          66,575
placed_cells                    85,216          75,584
cell_area_um2                   11,294.7        10,340.2
die_area_um2                    55,360.1        52,851.9
core_area_um2                   54,287.8        51,795.9
setup slack, func SS            +8.6 ps         +10.4 ps
hold slack, func FF             +4.3 ps         +5.1 ps
hold slack, shift FF            +3.0 ps         +2.2 ps
static IR drop                  0.50%           0.51%
wire length                     692,545 um      680,101 um
=============================== =============== ===============

The power goals (at most 158 mW, own logic at most 34.0 mW) and the die-area goal passed in this run's goals check.
The SRAMs count at the view's clock-pin energy plus the specification's 3.5 mW, so the macro figure is an estimate.

The clock slew
--------------

The failing gate is u_local_queue/g_payload[12].u_payload/g_slice[4].u_gate/u_icg, an ICGx4 on LVT driving 18
flops. Read by openroad on 8_final.odb with sign-off's own parasitics at TT, its far flops are at 63.1 ps, as sign-off
read; 26 other drivers have register pins between 50 and 60 ps. The tree stage sized this gate against 68 ps at SS on
the placement's estimate, and the ratio of the channel's run record 19 (at most 0.84 from that estimate to the routed
TT) did not hold for it.

flow/clock_slew.tcl (2318d2f and after) is a stage at TT on the routed top's extraction, before the functional hold
ECO: it finds each driver with a register clock pin over 57 ps, tries the larger drives of its family with the wires
kept, and the functional hold ECO applies, legalizes and routes the sizes chosen. On this run's 7_2_eco.odb it read
the same 63.0 ps and found 5 drivers over 57 ps: an ICGx4 of a bank pair's T4 fields went to ICGx5 (58.1 to 53.7 ps),
the end buffer of bank 6's SRAM feed from BUFx6f to BUFx8 (59.3 to 49.3 ps), one ICGx5 at 57.8 ps has no larger size
and is within 60, and the failing ICGx4 is not brought within 57 ps by an ICGx5.

Own scripts
-----------

``make -k -j4 own-signoff`` by hand on the outputs of that sign-off run (the top's final netlist and parasitics as
sign-off wrote them) passed every target:

    RESET SIM PASS (RTL and final netlists); scan_sim vmb_channel and vmb_top: every chain shifts its pattern: PASS
    clock_report vmb_top, vmb_channel, flat, at SS and FF: every limit met: PASS
    flat_timing func and shift, SS and FF: every path met: PASS
    utilization vmb_top: 55.9% against 55.0% to 57.0%: PASS; vmb_channel: 61.7% against 61.0% to 63.0%: PASS
    SLVT share of 75584 cells: 9.3% against at most 25%: PASS (channel 0.0%)

========================================= =============== ===============
Clock figure (own clock reports)          Release 1.0     This run
========================================= =============== ===============
top core insertion, SS                    286.9-323.4 ps  296.0-342.7 ps (limit 350), 7,140 of 12,043 gated
top core skew, SS / FF                    36.5 / 30.2 ps  46.7 / 38.6 ps (limit 80)
top core insertion, FF                    173.4-203.6 ps  179.0-217.6 ps
channel skew, SS (half-rate domain)       12.1 ps         17.7 ps, 1,800 of 2,333 gated
core skew across the hierarchy, SS / FF   48.1 / 30.2 ps  46.7 / 38.6 ps (limit 100)
worst crossing pair, flat, SS / FF        46.8 / 36.2 ps  22.4 / 19.5 ps over 64,456 pairs (limit 100)
SRAM leads, SS                            30.9-54.1 ps    41.9-54.6 ps, every pair within 40 to 60
SRAM leads, FF                            17.5-42.9 ps    23.8-37.1 ps, every pair under 40
channel clk_core pins against target, SS  13.2-30.4 late  -1.3 to +7.7 ps
========================================= =============== ===============

Release 1.0's flat report counted 1,074,060 crossing pairs a corner and this one 64,456; the cause of the difference
was not looked into here, so the two worst pairs are not compared one for one. The SRAM leads at FF and the
channel pins at SS and FF stay open items: no sign-off check covers them.


The clock sizes through the ECO
-------------------------------

At 7aa23e6 the top was taken from its 7_2_eco.odb through the new stage and the functional hold ECO again, in the
same cache (``make flow-top-backend``, 08:35). The stage chose ICGx5 for the failing gate (63.0 to 57.3 ps) and for two
other ICGx4 (58.1 to 53.7 and 57.5 to 52.3 ps), BUFx8 for the end buffer of bank 6's SRAM feed (59.3 to 49.3 ps), and
left one ICGx5 at 57.8 ps, which has no larger size in its family. The hold ECO applied them with the repeater and the
hold buffers: 78 nets routed again. Its first routing session stopped on the same pin as before, and the second went
to 304, 10, 3 and 2 violations and then stayed at 2 through step 40 in both rip-up modes (846 s): a Metal Spacing and a
Lef58EolKeepOut marker between scan_en_tree_1_288__net and VSS on M3 at (120.14, 102.62) um. No new or resized cell
stands within 1.5 um of that place; the net is a scan-enable branch with 17 flop pins in the local queue, the local
port and bank 2's T4 fields, and is routed again because one of its pins moved. The stage wrote no database, as
designed. So the clock sizes are not yet through routing, and what makes that marker stay is not known.

A trial of the same stage with the kit's wider DC clock gates in the family (not committed) read the failing gate at
53.3 ps as an ICGx5p33DC and the ICGx5 at 57.8 ps at 53.6 ps. These cells have the ICGx5's pins (CLK, ENA, SE,
GCLK) in the kit's Liberty, stand one row high in its LEF (ICGx8DC 2.592 um wide against 1.188) and have layouts in
its LVT GDS; the flow's tree stages do not use them, and no sign-off run has judged one.

ECO cases
---------

``make flow-eco-cases FLOW_THREADS_vmb_channel=3`` on this run's routed channel, in a checkout of its own, at 15bad6b
and again at e24f958, where the ECO already routed in a session of its own::

    case eco_route_short: fails as expected: routing violations
    case eco_route_open: fails as expected: signal nets without wires

At 15bad6b the supply-plate case ended with 328 violations (Short 313, Metal Spacing 12, Lef58SpacingEndOfLine 3)
after its six steps, so the repair steps free of the guides do not route round the plate. The ECO's changes after
e24f958 (repeaters and clock sizes) act only on inputs that the cases do not give.

Not done
--------

- The top's sign-off with flow/clock_slew.tcl: the functional hold ECO with its sizes left 2 routing violations
  (above), so the clock slew after legalizing and routing them is not known.
- The clean whole run that closes 1.1, `make handoff`, and `signoff run --release` at the top.
