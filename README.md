# Brookite-VMB

Brookite-VMB is the cycle-versioned design memory of one emulation-processor cluster, built in ASAP7 at 1.125 GHz. Four
hardened channel partitions (vmb_channel) each terminate one 72 Gb/s link with a 256-bit quarter-rate PHY interface,
CRC-32 framing and credit flow control. The top (vmb_top) serves their remote accesses and the cluster's 128-bit local
fabric port from eight bank pairs of 256x64 SRAM, keeps every line in a current and a next version, and squashes and
replays a run-ahead emulated cycle when a remote write hits its read signatures. The specification is in
[doc/specification.rst](doc/specification.rst), the ports in [doc/interface.rst](doc/interface.rst) and the replay
rules in [doc/replay.rst](doc/replay.rst).

![Routed top](runs/vmb_top.png)

The routed top of run record 21, the repaired design before its squashed stamps became one bit a stamp, which is not
signed off and is not the RTL of this commit (drawn by flow/image.py from the routed database with `make flow-image`,
legend in the picture): four channels on the PHY buffer band along the south edge,
sixteen SRAMs in facing pairs along the north edge, and the top's units between them.

## Status

**Release 1.0 is commit ec3a483**, and it stays buildable from that commit. Both levels are signed off: one
`make signoff` on a clean checkout of 544c9d0 with an empty cache (run record 14, RTL f807f8c, 389.6 minutes on 15
cores) gave SIGNOFF PASS at vmb_channel and at vmb_top in whole runs with --record, `make own-signoff` passed on its
outputs, and `signoff run --release` on the same outputs gave SIGNOFF PASS at both levels (28 and 30 checks passed).
`make handoff` then built both levels' views from the same checkout, with every pair of crossing registers within
100 ps. A later rebuild from a clean checkout of ec3a483 with an empty cache gave SIGNOFF PASS at both levels again,
with runs/signoff.csv and runs/vmb_top.png byte for byte as committed. The commits between 544c9d0 and ec3a483 change
documents and the ECO's failing cases only. The tables below are release 1.0's, from run 14, until release 1.1 is
signed off.

**Release 1.1 is in progress: clock gating of held storage.** The plan's revision 1.1 gates the queue entries and the
large pipeline and local-port register groups, removes the queues' recirculating muxes and shrinks both outlines to the
targets' utilization. The channel is signed off in 1.1's whole runs (run records 17 and 20) and the top is not; what is
done and what is open is listed under "What is closed and what is open".

**The release 1.1 RTL is repaired, and its last repair is not laid out to sign-off yet.** Five defects seen at the
ports are mended: a response could cross two link resets, a write waiting at a link reset held the next session, a
local write of a squashed cycle could become visible after a long wait, and the squash entries ran out, both when one
emulated cycle was squashed again and again and when the cluster advanced often (design review S6). Squashed stamps
are kept as one bit a stamp (doc/replay.rst, Squashed stamps), so squashes never close the local port. Each defect
has a run of the extra bench that failed before its repair and passes after it (`make bench-extra`, 16 runs in all). The
shift constraints time every divided-clock register and give the PHY inputs 0 ps of external hold. The RTL of this
commit is that of 5339820, whose stamp class forms the T4 selects that it decides (design review, Stamp class
selects).

The locked bench keeps squashed stamps as one bit a stamp, and `make bench` passes all nine runs on the RTL of
5339820 (workload 3.000 accesses a cycle), so signoff/pending is empty. `.ci/run` on a clean checkout of e070089
(the RTL of this commit) passed, the locked bench's runs within it. The channel's whole sign-off run with --record at
bcd3c42 (channel layout unchanged since run record 21) gives SIGNOFF PASS, 27 checks passed, with figures equal to
run record 21's (runs/signoff.csv, channel rows).

The layout of record is still run record 21 (aa4ddd5, flow at e71c56f), the RTL before the squashed stamps: both
levels fail no check of sign-off there and give SIGNOFF OPEN. The top's layout of the present RTL is in run records
24 to 26 and is not signed off. Its figures at SS, each from the stage's own report at 12 threads:

| Run record | Commit | Stage | Setup | Note |
|---|---|---|---|---|
| 24 | 5339820 (flow of e070089) | placement | -31.2 ps, 19 failing | no T4 path fails; the local port to the local queue |
| 25 | the same | tree stage | -52.0 ps, 16 failing | |
| 25 | the same | global route | -94.8 ps | -143.2 ps before the stage's repair |
| 25 | bdcd1df | placement | -1.2 ps, 4 failing | the bank pull's second placement timing-driven; SLVT 2.1% |
| 25 | bdcd1df | tree stage | +8.0 ps, none failing | core insertion 239.1 to 314.9 ps on the estimate |
| 25 | bdcd1df | global route | -35.3 ps | +5.0 ps in the repair's own view; a request queue through the request crossbar |
| 25 | trial on bdcd1df | global route | -102.1 ps | repeaters every 100 um of wire; not taken |
| 25 | 0947b1b | global route | +2.1 ps | routed resistance-aware; -49.1 ps before the repair; hold +19.1 ps; the same in a trial at 4 threads |
| 26 | 51f6f97 | detailed route | -89.0 ps, 1,633 failing | 0 violations; extracted wires, before the swap stage |
| 26 | 51f6f97 | swap stage | +7.6 ps, none failing | 8,677 cells on SLVT; 18 pins over 300 ps of slew (worst 320.0 ps) |

The floorplan departs from the requirements in one point: the channels stand one row above a band of eight standard-cell
rows along the south edge instead of abutting it, because a channel on the edge leaves no room for the port buffers that
sign-off requires (see the specification's floorplan section and cases A1 and A2 of the design review).

Release 1.0's RTL is frozen at f807f8c, and its outline is 331.776 x 166.860 um (55,360 um2).

| Level | Outline | Area | Utilization, as the specification defines it | Cells and macros over the core (signoff) |
|---|---|---|---|---|
| vmb_top | 331.776 x 166.860 um | 55,360 um2 | 55.8% floorplanned | 85,216 placed cells beside 16 SRAMs and 4 channels in a core of 54,288 um2 |
| vmb_channel | 59.94 x 59.94 um | 3,593 um2 | 62.0% floorplanned, 67.2% routed | cell area 2,244 um2 in a core of 3,339 um2 |

## Targets and results

Sign-off figures from run record 14's whole runs with --record (runs/signoff.csv), own scripts' figures from
`make own-signoff` in the same run, crossing figures from `make handoff` and `make crossing-slack` on its outputs.
SS is the kit's slow corner.

| Target | Limit | Measured |
|---|---|---|
| Channel, every mode and corner | 888.9 / 1,777.8 / 3,555.6 ps | setup +18.1 ps, hold +4.8 ps (SIGNOFF PASS) |
| Top setup, every mode and corner | 888.9 ps (func), 5 ns (shift) | +8.6 ps at SS (func) |
| Top hold, every mode and corner | 0 | +3.0 ps (shift, FF), +4.3 ps (func, FF); run 14's shift figure assumed 150 ps of external hold at the PHY inputs, which the constraints no longer assume; the repaired design with 0 ps (run record 21): +1.3 ps, the worst of both modes at sign-off |
| PHY, local port and cycle-advance budgets | 1,420 / 490 / 445 ps | met in sign-off's timing at SS and FF |
| Slew, capacitance and fanout | Liberty limits | no pin over a limit |
| Static IR drop | 3% per rail, 2% at the top | 0.50% (VSS), 0.49% (VDD) at the top, SRAMs at 3.5 mW (estimate) |
| Power, workload activity | none in release 1.0 | 171.9 mW at the top, 4.8 mW in a channel (estimate: each SRAM counts at its Liberty view's clock-pin energy, which ignores ce_in, plus the specification's 3.5 mW that the limits add; doc/integration.rst, Power) |
| Sustained rate | 3.0 accesses per core cycle | 11,999 of 12,000 offered accesses (3,999 local, 8,000 remote) in the bench workload's window of 4,000 cycles, printed as 3.000 |
| Cells | top's own logic planned at 70,000, at most 105,000 | 69,564, buffers and ties aside (75,660 synthesized); 85,216 placed at the top and 15,418 in each channel |
| SLVT share | at most 25% of cells | top 6.5% (5,509 of 85,216), channel 0.0% |
| Core insertion at top flops | 350 ps | 286.9 to 323.4 ps, skew 36.5 ps (SS); 173.4 to 203.6 ps, skew 30.2 ps (FF) |
| Core insertion at channel flops | 595 ps | at most 335.0 ps (SS, flat) |
| Divided-clock insertion | 714 ps | at most 337.5 ps (SS, flat) |
| Skew per domain within a partition | 80 ps | 36.5 ps at the top, 12.1 ps in a channel (SS) |
| Core skew across the hierarchy | 100 ps | 48.1 ps (SS), 30.2 ps (FF), flat |
| Crossing registers, every pair | 100 ps | worst pair 46.8 ps (SS), 36.2 ps (FF) over 1,074,060 pairs a corner; run record 21's repaired design: worst pair 37.3 ps (SS), 31.7 ps (FF) (runs/crossing_registers.rst, now that run's) |
| Paths between ratios | met | worst setup +31.0 ps, worst hold +6.1 ps, flat at SS and FF (doc/exceptions.rst) |
| Flat timing, both modes, SS and FF | met | met: func setup +8.6 ps (SS), func hold +4.3 ps and shift hold +3.5 ps (FF) |
| Utilization | 56% top, 62% channel | 55.8%, 62.0% |
| Layers | channel M1 to M6, top M1 to M7 | sign-off's routing check passes at both levels; the top has no wire on M8 or M9 |
| Testbench, gate level | passes | bench, coverage, mutants and gatesim pass at both levels |

## What is closed and what is open

Release 1.0, closed (ec3a483):
- Both levels: SIGNOFF PASS with --record and with --release, from one clean `make signoff` (run 14), and every own
  script passes: reset and scan simulations, clock reports with the crossing registers, flat timing in both modes at
  SS and FF, utilization and Vt share.
- Hold in shift mode at the top: the routed-database hold ECO has a shift-mode stage, and both ECO stages read the
  extracted wires before the constraints, so that the port budgets take the reference register that sign-off takes.
- The ECO's failing cases reach the router again and fail as they should (run record 14).

Release 1.1, closed so far (run record 15):
- RTL frozen at 269e8e9: queue entries of both levels and the bank pairs' T4 fields gated (7,140 flops at the top,
  1,800 in each channel), the recirculating muxes removed, test enables on scan_en. The groups follow release 1.0's
  workload activity (doc/register_activity.rst) and the plan's rules, and the specification gives each with its
  enable and the enables' budget.
- Case G2: every RX and TX entry and every entry of the top's channel response queues was a crossing register in
  release 1.0. Those crossings now sit on one new ungated staging or head register per queue, so no gated register is
  on a path between ratios. Each changed queue and the bank pair are proved equal to release 1.0's modules at their
  ports by k-induction (`make proof-channel-queues`, `make proof-top-queues`).
- The locked bench's nine runs, coverage and mutants pass at both levels on the frozen RTL (workload 3.000 accesses
  per cycle), and the four-state reset simulation passes. Five faulted copies (entry gate stuck open, stuck shut, the
  G1 qualification removed, a request payload stuck shut, the G5 reservation gate) each fail their named runs
  (`make bench-gating-faults`).
- Outlines fixed at the freeze: channel 57.78 x 57.78 um (3,338.5 um2, 61.7% at the floorplan), top 331.776 x
  159.300 um (52,852 um2, 56.0%). Both are die-area goals in the levels' configurations, beside the locked ceilings.
- The utilization check now also fails a level more than one point under its target, with its failing case.

Release 1.1, closed in run record 16:
- The channel's hold at FF: its first 1.1 layout missed by 0.2 ps on the scan hop after the phy_clk register. The
  channel now has the routed-database hold ECO stage, and its hold stages repair that register's scan successor
  against 20 ps of uncertainty, which on a trial left the routed channel at +1.6 ps with no ECO buffer. The channel
  built in this cache with the ECO (25 buffers) gave SIGNOFF PASS with --record: 3.13 mW against the 3.9 mW goal,
  setup +28.8 ps, hold +5.1 ps.
- The routed-database ECO routes only the changed nets. The incremental global route had been destroying every wire,
  so each hold buffer cost a whole detailed route; on the channel the routing went from 38 to about 7 minutes with the
  same result, and the ECO's failing cases still fail.
- `make signoff` runs the channel's sign-off beside the top's flow and the own scripts four at a time, and the channel
  runs at 8 threads and the top at 12.

Release 1.1, closed in run records 17 and 18:
- The channel in the first whole 1.1 run (`make signoff` from a clean checkout with an empty cache, run record 17):
  SIGNOFF PASS with --record, 27 checks: 3.13 mW against the 3.9 mW goal, setup +28.1 ps, hold +1.6 ps, cell area
  2,167.2 um2 in a die of 3,338.5 um2 (runs/signoff.csv, channel rows). `signoff run --release` on the same outputs
  passed too (28 checks).
- The routed-database ECO leaves macros out of its access-point check (094a275). That check had sent every net to an
  SRAM or a channel back to the router; at the top the ECO now routes 276 nets again instead of 5,401, and its first
  routing step leaves 487 violations instead of 4,479.
- Scan chains keep each storage gate's flops together (run record 18). On the 1.1 top's placement this took the
  functional hold buffers from 3,386 to 574 and the cells at global route from 78,328 to 75,511, with setup at
  global route -39.7 ps against -36.7 and no overflow. Neither level has been routed with it yet.
- Top mutant 108, a survivor of the request queue, is caught by a second bench of vmb_top run as an extra bench in
  the coverage and mutants checks. At a release only the locked bench counts, and there it stays a survivor within the
  bar (verification plan).

Release 1.1, closed in run record 20 (the third whole 1.1 run, from a clean checkout of 15bad6b, brought to later flow
commits in its own cache, so not the clean run that closes the release):
- The channel: SIGNOFF PASS with --record (27 checks) and with --release (28 checks) with the tree's leaf drivers
  sized against 68 ps: 3.13 mW against the 3.9 mW goal, setup +31.3 ps, hold +4.0 ps, cell area 2,123.8 um2 in a die
  of 3,338.5 um2 (runs/signoff.csv, channel rows).
- The top's routed-database ECO converges. Its stall (run records 17 and 20) came from running the router again in
  the session whose first attempt had stopped on a pin without access point: the same state routed in a new session
  went to 0 violations. The ECO now routes in a session of its own (flow/eco_route.tcl, 62d7e85), and at the top the
  functional hold ECO routed clean in a second session (141 and then 0 violations).
- A net that the setup swaps leave over a slew limit at SS gets a repeater in the functional hold ECO (e932e05): one
  131 um net read 380 ps against 320, and 0 pins were over a limit at SS after it.
- The top's sign-off on e932e05's outputs passed 28 of 29 checks, the goals among them: 149.6 mW against 158 (1.0:
  171.9), own logic 29.6 mW against 34.0 (1.0: 45.1), die 52,852 um2, setup +10.4 ps at SS, hold +2.2 ps (shift, FF).
  It failed clocks: 63.1 ps of clock slew at TT against 60 on the 18 flops of one storage gate (6 of 12,043 pins).
- The ECO's failing cases (`make flow-eco-cases`) still fail as they should with the repair steps free of the guides
  (at 15bad6b) and with the routing in a session of its own (at e24f958; the ECO's later changes act only on inputs
  that the cases do not give), run record 20.

Repairs of the release 1.1 RTL, closed (aa4ddd5 and the constraints and flow up to this commit):
- Link sessions: a write waiting in the channel-port register when link_up falls is discarded, and a new session
  takes no access until every access of the earlier ones has left the top (doc/interface.rst, Link sessions). Runs
  link_two_resets and link_held_write.
- Squashed local writes: a local write is written only if no squash came since it was taken, whatever its wait (doc/
  replay.rst, Line versions). Run squash_held_write.
- One emulated cycle squashed in every pass no longer fills the squash entries (runs squash_entries and
  squash_entries_sparse). At aa4ddd5 this was a hole bit in the range entries; the entries are now replaced by one bit
  a stamp (below), and the runs pass there too.
- A review of the three repaired rules by reading their documents and RTL, with no run, found no fault of the design
  and two of the text, which are mended (design review, row L5).
- Shift mode: both levels' shift constraints take the divider gates' SE as 0, so that sign-off times every
  divided-clock register (doc/exceptions.rst), and the PHY inputs have 0 ps of external hold. The PHY receive band
  buffers are HB4xp67, so that the top's shift hold stage needs no band buffers for them (run record 21).
- The channel at 7f64b7a: every check passes but the locked bench's two runs and the checks that need them (SIGNOFF
  OPEN, 23 passed; setup +28.9 ps, hold +4.2 ps, 3.12 mW, run record 21).

Repairs, closed in run record 21 (aa4ddd5, flow at e71c56f):
- The routed-database ECO legalizes in two passes: new cells with the strap and macro keep-outs, then the cells that
  grew without the strap keep-outs, which leave 2.17 um between straps and no site for a 2.59 um DC clock gate
  (79fd2ac). A net keeps its wires where its cells keep their places and abstracts, so a storage gate sized to a DC
  gate of the same abstract keeps its clock net's wires (e71c56f); routed again, that net had read 63.5 ps of clock
  slew at TT against 60.
- The top of the repaired design, from those stages: detailed routing 0 violations, the functional hold ECO 0
  violations, the shift hold ECO 8 swaps and no buffer. Its sign-off: SIGNOFF OPEN, 24 passed, none failed; setup +1.9
  ps at SS, hold +1.3 ps, 150.03 mW (own logic 30.04 mW), die 52,852 um2, cell area 10,605 um2 (runs/signoff.csv,
  written by that run). The channel: SIGNOFF OPEN, 23 passed, none failed; setup +28.9 ps, hold +4.2 ps, 3.12 mW.
- The own scripts on those outputs (`make -k -j4 own-signoff`, `make handoff`): all pass but the top's clock report
  at SS (below). Flat timing meets every path in both modes at SS and FF, scan flush passes on the channel's 4 and
  the top's 24 chains, utilization 56.4% and 61.7%, SLVT 8.5% of the top's cells, and every pair of crossing
  registers is within 100 ps (worst 37.3 ps at SS). `make handoff` wrote both levels' views (16 and 17 files).

Squashed stamps, closed (RTL at 32e7a52 and the documents up to this commit):
- One bit a stamp in each bank pair, set at the squash and cleared the edge after the stamp is allocated again; the
  replay control keeps no entries (doc/replay.rst, Squashed stamps). Run squash_entries_advancing (four seeds) fails
  on 670b5f9 (lf_req_ready low outside pending advances in 10,674 to 10,878 of 16,384 cycles, 0.33 accesses a cycle)
  and passes here (none, 0.985 a cycle).
- The reference model and the pipeline model follow the rule; `make model` gives every expected outcome, with the new
  switches bit clearing off and stamp bits off (doc/replay.rst, Model checking). `make model-test`, `make
  cases-check` (the case generator keeps the draw that wrote the locked cases) and `make reset-sim` pass.
- The change was reviewed from the requirements and the plan alone; six faults of the plan's text and budgets were
  found and mended (design review, rows B1 to B6).
- The bank pair's proof against release 1.0 passes with both versions held to one set of squashed stamps. The stamp
  class is a module that synthesis maps first for delay (flow/synth.tcl), and so are the T4 word selects behind it
  (vmb_word_select, cad0d67), so that the class enters the last gate of each bit; unplaced STA of SRAM read to SRAM
  write data at SS: 727.2 ps against 756.2 ps before the selects and 816.2 ps before the class module (run record 22).
- The locked bench copied again with one bit a stamp: all nine runs pass on 477d190 and cad0d67, and the five fault
  patches of the replay rules still fail their traces (`make -f tb/tb.mk bench-faults`, on cad0d67).
- The top's core insertion: the clock mux, the source buffer and the tree builder's buffers are SLVT (722e1e5). On a
  routed top of cad0d67 the clock report read 280.2 to 328.0 ps at SS (limit 350, skew 47.7 ps against 80), against
  296.8 to 357.8 ps in run record 21.

Repairs, open:
- The top's layout of the present RTL (run records 24 to 26) is not signed off. `make signoff` on a clean checkout
  of 0de2472 failed only vmb_top's slew check at SS, in both modes: u_request_crossbar/_6889_/A2 at 320.1 ps against
  320. Routed with the flow of 51f6f97, that pin reads 328.8 ps on the extracted wires and 320.0 ps after the setup
  swaps. The swap stage now judges slew after its setup swaps against 300 ps, the functional hold stage gives what
  is left a repeater (four nets on that route, _6889_'s among them), and neither hold stage takes a driver of a net
  within 40 ps of the limit to a slower twin (run record 26). Whether this clears the check is not known yet: that
  route's functional hold stage stopped in its routing on one cut-spacing violation on a repeater's net, which the
  router laid out the same way each time the net returned alone, and the stage with the nets around the violation
  returned as well (6b03eb3) has not yet run to its end. With bdcd1df's placement and the resistance-aware global
  route (0947b1b) the top reads +2.1 ps at global route, hold +19.1 ps, -89.0 ps on the extracted routed wires and
  +7.6 ps after the setup swaps (run record 26).
- Without the router's resistance-aware layers, global routing lost what its own repair gained: the repair ended near
  its 5 ps margin, and after legalization and the incremental route the top read 40 to 90 ps worse on a few long
  nets of the crossbars and queues (run record 25). Repeaters every 100 um (-102.1 ps), keeping the repair's buffers
  (-87.9 ps) and two more repair rounds (-71.6 ps) did not mend it. With the resistance-aware global route the
  extracted routed top reads 91 ps worse than global route (+2.1 to -89.0 ps), and the setup swaps recover it
  (+7.6 ps, run record 26).
- Holding the classes and registers below their SRAMs in placement regions (c47745e) met setup at placement (-2.4
  ps) and at the tree stage (+6.7 ps), but global routing read -93.9 ps with 15% more wire, because the regions push
  the local queue's nets from the local port away; the regions were taken out again (run record 22).
- The regions of c47745e worked round two faults of the global placer: it counts the PHY band's soft blockage into
  every region as fixed area, and it diverges on a region without a movable cell.
- Mutant 2 of signoff's draw on cad0d67 is caught by the extra bench's run squash_relabel_stamp (a relabel to stamp
  178, squashed one round of allocations earlier), and mutant 9 is equivalent at vmb_top's ports (doc/verification.rst,
  Surviving mutants). At 1ea29e9 `make bench-extra` passed all 15 runs, and `signoff run signoff/vmb_top.toml --only
  coverage,mutants -j 2` gave lines 100%, branches 99.7%, mutants 28 of 30 over all modules and 19 of 20 in control
  logic, with survivors 9, 14 and 91. Mutant 9 stays a survivor in signoff's count, because its proof reaches no
  result.
- Run record 21's top, the layout of record, has 1.9 ps of setup margin at SS (run record 20: +10.4).
- The bank pairs' SRAMs lead their registers by less than the clock plan's target of 40 to 60 ps, which the clock
  reports give and do not fail: 23.4 to 31.3 ps at SS and 10.0 to 24.7 ps at FF in run record 21, and 34.2 to 43.6 ps
  at SS (five pairs under 40) on the routed top of cad0d67 with the SLVT tree.
- The functional hold ECO of 2133aca's top stalled at 10 routing violations in one spot beside a ground via stack.
  At 4f93857 the ECO's router ends its repair steps after ten without a change, and the nets named at the violations
  go back to the router, up to three times; returned once, the spot went from 10 violations to 1 (run record 23). The
  ECO with three returns has not run to its end on a top. `make flow-eco-cases` at 4f93857 passed, both cases failing
  as they must.
- Neither `make signoff` of run record 21 is a whole run of one commit. The first was resumed at two flow commits. The
  second, begun on a clean checkout of 79fd2ac with an empty cache and brought to e71c56f before the top's ECO stages
  (the channel's had run at 79fd2ac), gave the top's final database, GDS and runs/signoff.csv byte for byte as the
  first, and both levels SIGNOFF OPEN as above.

Release 1.1, open:
- The top is not signed off (see the repairs above). flow/clock_slew.tcl sizes the clock drivers at TT on the routed
  top's extraction, and the functional hold ECO applies, legalizes and routes the sizes; in run record 21 no register
  clock pin of the top was over 60 ps and sign-off's clocks check passed.
- So the whole run that closes 1.1 is still to come: `make signoff` from a clean checkout with an empty cache with
  SIGNOFF PASS at both levels, then `make own-signoff`, `make handoff` and `signoff run --release`.
- `make signoff` stops at a sign-off that does not pass, so in run record 21 `make -k -j4 own-signoff` and
  `make handoff` were run by hand on its outputs.
- At the top's tree stage the SRAM feeds land within 3.2 ps of their targets at SS, but run record 15 read the leads
  at 37.0 to 41.2 ps at FF (five pairs up to 3 ps short of 40), and the channel pins arrive 4.1 to 12.7 ps late
  against the 163 ps insertion (run record 16). Run 20's clock reports are in its run record.
- Not gated, as a candidate for a later revision: the signature unit's T2 hashes.
- The top's detailed routing needs about 28 GB and its functional hold ECO's routing about 31 GB, so two top runs
  cannot route side by side on a 47 GB machine; in run record 21 one router was stopped while the other ran.

## Using the repository

The test command, which .ci/run calls:

    make ci

It runs the reference model's self-test, the generated cases check, the clock-phase proof, the channel queues'
equivalence proof with its failing case, the activity table's failing case, the four-state reset simulation of the
RTL, the extra bench's runs (`make bench-extra`) and its faulted copy (`make bench-extra-faults`), the own scripts' failing cases, the channel through global placement
with the flow's constraint checks, `signoff run --only lock,design,bench,coverage,mutants` on vmb_top, `signoff run
--early` on both levels, and the floorplan and scan target checks with their failing cases. `.ci/run` with an empty
HOME passed on clean checkouts of e070089 (17.4 minutes, with top flows sharing the machine), 4707b1c, 0947b1b,
fbbde57 (14.1 minutes) and 6b03eb3 (16.6 minutes, beside the top's ECO stage); later commits change documents and run
records only.

| Target | What it does |
|---|---|
| `make signoff` | both levels from the committed files to GDS, `signoff run` on the channel (beside the top's flow) then the top, then `make own-signoff` |
| `make flow-channel-backend`, `make flow-top-backend` | one level to GDS with its hand-off views |
| `make own-signoff` | the own scripts on the sign-off outputs: reset and scan simulations, clock reports at SS and FF, flat timing, utilization, Vt share |
| `make check-targets-final`, `make check-targets-final-top` | the floorplan and scan targets on the routed databases |
| `make bench`, `make bench-gates` | the nine testbench runs on the RTL, or with the channel's final netlist in place of each channel |
| `make bench-extra` | the extra bench of vmb_top (tests/bench_order): the held-write run, the runs of the repaired link-reset and squash rules, the relabel run of mutant 2 and the squash-notice run, 16 runs, each of which also checks the cycle of every squash notice at the PHY ports (all 16 passed on the working tree over 0de2472, 20 s to build and 8.2 s to run, and in CI on 6b03eb3) |
| `make bench-extra-faults` | the extra bench on a copy of the RTL in which the port register keeps the previous squash's cycle for a squash just before a quarter edge (tests/cases/port_register_notice_cycle_hold.patch), where the squash-notice run must fail (in CI; on the working tree over 0de2472 it failed with 20 BENCH FAIL lines, 19.5 s to build and 0.03 s to run) |
| `make -f tb/tb.mk bench-faults` | the locked bench on copies of the RTL with one replay rule turned back each (tests/cases/*.patch), each of which must fail (outside CI, about 20 minutes a copy) |
| `make model` | the Murphi models (needs rumur, outside CI) |
| `make flow`, `make flow-image` | both levels through placement; the layout pictures, from the routed databases |
| `make handoff` | each level's GDS, LEF, Liberty, netlist, SPEF, SDC and crossing report under build/handoff, with a manifest |
| `make crossing-report`, `make crossing-slack`, `make exceptions-count` | the crossing-register report, the slack between ratios and the exceptions' matches for doc/exceptions.rst |
| `make flow-eco-cases` | the routed-database ECO's failing cases (outside CI, about 100 minutes) |

`OWN_TOP_SOURCE=export` runs the top's own scripts on a netlist and estimated SPEF exported from the flow's newest top
database, before the top has a sign-off run.

Required tools: the machine's `signoff` command (the project's sign-off), OpenROAD, Yosys with read_slang, Verilator,
Icarus Verilog, SymbiYosys with Yosys-SMTBMC and Yices, KLayout's Python module, Python 3.11, and the ASAP7 platform of
OpenROAD-flow-scripts at $FLOW_HOME. build/ is a link to a cache folder and is never committed. A clean `make signoff`
took 389.6 minutes on 15 cores in run 14, most of it in the top's three detailed routes; the ECO stages now route only
the changed nets. In run record 21's second run (15 cores, from an empty cache, beside another run) the channel had its
GDS after 28 minutes and the top after 3 hours 30 minutes, about 40 minutes of it waiting for memory, and the top's
sign-off took 60 minutes.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, model/, tests/ | testbench, Python reference model, test inputs |
| protocol/, formal/ | Murphi models of the replay protocol, SymbiYosys proof |
| constraints/ | SDC by level and mode |
| flow/ | Tcl and OpenDB Python stages, make fragments |
| scripts/ | own checks: targets, utilization, Vt share, reset and scan simulations, clock report, flat timing |
| signoff/, designs/ | sign-off configuration, locked limits, pending misses, design descriptions |
| doc/ | specification and notes (reStructuredText) |
| runs/ | run table, run records, layout pictures, sign-off figures |
