# Brookite-VMB

Brookite-VMB is the cycle-versioned design memory of one emulation-processor cluster, built in ASAP7 at 1.125 GHz. Four
hardened channel partitions (vmb_channel) each terminate one 72 Gb/s link with a 256-bit quarter-rate PHY interface,
CRC-32 framing and credit flow control. The top (vmb_top) serves their remote accesses and the cluster's 128-bit local
fabric port from eight bank pairs of 256x64 SRAM, keeps every line in a current and a next version, and squashes and
replays a run-ahead emulated cycle when a remote write hits its read signatures. The specification is in
[doc/specification.rst](doc/specification.rst), the ports in [doc/interface.rst](doc/interface.rst) and the replay
rules in [doc/replay.rst](doc/replay.rst).

![Routed top](runs/vmb_top.png)

The routed top of run record 27, the layout of record (drawn by flow/image.py from the routed database with `make
flow-image`, legend in the picture): four channels on the PHY buffer band along the south edge, sixteen SRAMs in
facing pairs along the north edge, and the top's units between them.

## Status

**Release 1.0 is commit ec3a483**, and it stays buildable from that commit. Both levels are signed off there: one
`make signoff` on a clean checkout of 544c9d0 with an empty cache (run record 14, RTL f807f8c) gave SIGNOFF PASS at
vmb_channel and at vmb_top with --record and with --release, and `make own-signoff` and `make handoff` passed on its
outputs. A later rebuild from a clean checkout of ec3a483 with an empty cache gave SIGNOFF PASS at both levels again.

**Release 1.1 is not signed off.** Its RTL gates the held storage (run record 15) and carries five repairs of defects
seen at the ports, each with a run of the extra bench that failed before its repair and passes after it: a response
could cross two link resets (link_two_resets), a write waiting at a link reset held the next link session
(link_held_write), a local write of a squashed cycle could become visible after a long wait (squash_held_write), and
the squash entries ran out, with the cluster advancing often (squash_entries_advancing, design review S6) and with one
emulated cycle squashed again and again (squash_entries, squash_entries_sparse). Squashed stamps are kept as one bit a
stamp (doc/replay.rst, Squashed stamps). The shift constraints time every divided-clock register (the divider gates'
SE held at 0) and give the PHY inputs 0 ps of external hold. The RTL of this commit is that of 5339820.

**The layout of record is run record 27**, of that RTL with the flow of 06895f6, made by one `make signoff` in a
cache that kept, by their content stamps, the channel's back end and the top's stages up to the swap stage from run
record 26 (inputs of the same content). It is not a run from a clean checkout with an empty cache.

- vmb_channel: **SIGNOFF PASS**, 27 checks passed (setup +28.9 ps, hold +4.2 ps, 3.12 mW).
- vmb_top: **SIGNOFF FAIL**, 28 checks passed, 1 failed: rtl, "1 of 13683 registers' next states differ from the
  RTL: lf_req_ready". The same item failed again in a run of that check alone. Its cause is the synthesized
  netlist's flip-flop names (below, and run record 27). Every other check passes, among them slew at SS in both modes (0 pins over), timing in both modes at SS,
  TT and FF, and the goals.
- `make -k -j4 own-signoff` on those outputs: every own script passes but the top's utilization, 61.6% against the
  requirements' 56% (below). `make handoff` wrote both levels' views.
- signoff/pending is empty.

**This commit's flow differs from the layout of record** in two points:

- Each flip-flop takes its RTL register bit's name (29b7fb9, 428e5f7). Run alone on the synthesized top of 428e5f7,
  sign-off's rtl check passes (6 of 6 items), where on the layout of record's synthesized top it fails as in sign-off
  (run record 27).
- The top's logic may map to the kit's xp gates, and outside the late modules ABC leaves buffering and sizing to
  placement (cae357c); the stages after synthesis may use those gates too, hold buffers aside (ad5c6a7); the clock
  mux keeps the platform's cells (6df1064). The top's own cells on the floorplan went from 11,542.2 to 9,634.0 um2,
  and its utilization from 61.6% to 56.4% (run record 28).

`make signoff` from a clean checkout of cae357c with an empty cache gave **SIGNOFF PASS at vmb_channel** (27 passed;
setup +42.8 ps, hold +3.1 ps, 3.11 mW; runs/signoff.csv's channel rows). Its top read -76.6 ps at the tree stage and
was stopped during global routing; ad5c6a7 mends that timing's cause (run record 28). With ad5c6a7's settings the top's global route
failed with 992 overflows beside channel 0, since the clock mux, mapped to an xp gate, made the whole clock late.
With this commit's flow, in a cache holding the clean run's channel, the top read -6.8 ps at placement, +7.9 ps at
the tree stage and **+1.8 ps with 0 overflow at global route** (hold +20.1 ps; run record 28). **Its detailed
routing, ECO stages and sign-off have not run**, so the top is not laid out with this commit's flow.

## Targets and results

Sign-off figures from run record 27's runs with --record (runs/signoff.csv's top rows, written by that run at 06895f6; its channel rows are the clean run of cae357c, run record 28), own
scripts' figures from `make -k -j4 own-signoff` and crossing figures from `make handoff` and `make crossing-slack` on
the same outputs. SS is the kit's slow corner.

| Target | Limit | Measured |
|---|---|---|
| Channel, every mode and corner | 888.9 / 1,777.8 / 3,555.6 ps | setup +28.9 ps, hold +4.2 ps (SIGNOFF PASS); in the clean run of cae357c setup +42.8 ps, hold +3.1 ps (SIGNOFF PASS) |
| Top setup, every mode and corner | 888.9 ps (func), 5 ns (shift) | +7.7 ps at SS (func) |
| Top hold, every mode and corner | 0 | +2.1 ps (shift, FF), +5.0 ps (func, FF); shift at SS +15.2 ps with the PHY inputs at 0 ps of external hold |
| Shift mode times every divided-clock register | divider gates' SE held at 0 in both levels' shift constraints | met: sign-off's slack and constrained checks pass in shift mode with those constraints |
| PHY, local port and cycle-advance budgets | 1,420 / 490 / 445 ps | met in sign-off's timing (slack and constrained checks pass) |
| Slew, capacitance and fanout | Liberty limits | no pin over a limit, both modes, SS, TT and FF |
| RTL against the final netlist | sign-off's rtl check | **fails** at the top: lf_req_ready's next state (1 of 13,683 registers); passes in the channel. With this commit's synthesis: passes on the synthesized top (not laid out) and in the channel laid out with it |
| Static IR drop | 3% per rail, 2% at the top | 0.52% (VDD), 0.50% (VSS) at the top |
| Power, workload activity | 158 mW top, 34 mW own logic, 3.9 mW a channel | 149.2 mW, 29.0 mW, 3.12 mW (SRAMs estimated from their Liberty views; doc/integration.rst, Power) |
| Sustained rate | 3.0 accesses per core cycle | 3 in the locked bench's workload run |
| Cells | top's own logic planned at 70,000, at most 105,000 | 76,535, buffers and ties aside (82,969 synthesized); 91,068 cells in the final top and 14,456 in each channel (Vt share count) |
| SLVT share | at most 25% of cells | top 9.5%, channel 0.0% |
| Core insertion at top flops | 350 ps | 288.9 to 324.3 ps, skew 35.3 ps (SS); 186.3 to 211.8 ps, skew 25.4 ps (FF) |
| Core insertion at channel flops | 595 ps | at most 295.7 ps (SS, flat) |
| Divided-clock insertion | 714 ps | at most 317.5 ps (SS, flat) |
| Skew per domain within a partition | 80 ps | 35.3 ps at the top, 19.4 ps in a channel (SS, flat) |
| Core skew across the hierarchy | 100 ps | 38.9 ps (SS), 35.7 ps (FF), flat |
| Crossing registers, every pair | 100 ps | worst pair 29.8 ps (SS), 26.0 ps (FF) over 64,456 pairs a corner (runs/crossing_registers.rst) |
| Paths between ratios | met | worst setup +16.2 ps, worst hold +8.3 ps, flat at SS and FF (doc/exceptions.rst) |
| Flat timing, both modes, SS and FF | met | met: func setup +7.7 ps (SS), func hold +4.2 ps (FF), shift hold +0.7 ps (FF) |
| Utilization | 56% top, 62% channel | **61.6%** top (a miss), 61.7% channel; 56.4% top on this commit's floorplan (scripts/utilization.py passes; not laid out to sign-off) |
| Layers | channel M1 to M6, top M1 to M7 | sign-off's routing check passes at both levels; no net above M7 at the top |
| Testbench, gate level | passes | bench, coverage, mutants and gatesim pass at both levels |

Outlines, fixed at the 1.1 RTL freeze: top 331.776 x 159.300 um (52,852 um2), channel 57.78 x 57.78 um (3,338.5
um2). The floorplan departs from the requirements in one point: the channels stand one row above a band of eight
standard-cell rows along the south edge instead of abutting it, because a channel on the edge leaves no room for the
port buffers that sign-off requires (the specification's floorplan section, design review cases A1 and A2).

## What is closed and what is open

Closed:
- Release 1.0 (ec3a483), as above.
- Release 1.1's clock gating of held storage, the crossings of case G2 on ungated staging registers, and their proofs
  against release 1.0 (`make proof-channel-queues`, `make proof-top-queues`), run records 15 to 18.
- The five RTL repairs and squashed stamps as one bit a stamp, each with its extra bench run; `make bench-extra` (16
  runs) and the locked bench's nine runs pass on this RTL. `make bench-extra-faults` applies a fault of the port
  register (the squash notice's cycle kept for a squash just before a quarter edge) and sees the squash_notice_phases
  run fail; both run in CI.
- The shift constraints of the repairs, met in run record 27's layout: shift-mode timing passes at SS, TT and FF with
  every divided-clock register timed and 0 ps of external hold at the PHY inputs.
- Slew at SS: the swap stage judges slew after its setup swaps against 300 ps, the functional hold ECO gives what is
  left a repeater, and neither hold ECO takes a driver of a net within 40 ps of the limit to a slower twin. In run
  record 27 no pin is over its limit in either mode at any corner.
- The routed-database ECO's routing ends clean: a violation left after the router's repair steps returns with the
  signal nets of the cells within 2 um, and one on a cut layer gets an obstruction of its marker's size until the
  router is done (run record 27: 1 violation, then 0).
- The channel: SIGNOFF PASS in run record 27, and from a clean checkout of cae357c with an empty cache (run record
  28; at this commit the channel's synthesized netlist is byte-identical).

Open:
- **The top's rtl check fails in the layout of record** on lf_req_ready's next state. Its synthesized netlist named
  no flip-flop as in the RTL, so the check paired registers by function; on that netlist alone it fails the same way,
  and on 428e5f7's synthesized top, which names them as this commit's does, it passes (run record 27); it has not run on
  this commit's netlist. The top has not been laid out with
  this synthesis, so the check has not passed on a top layout.
- The top with this commit's flow has run to global route only (+1.8 ps, 0 overflow). The next layout must take it
  to sign-off in one `make signoff` from a clean checkout with an empty cache.
- **The top's utilization** in the layout of record is 61.6% against 56% (scripts/utilization.py, failing). This
  commit's flow gives 56.4% on the floorplan in the same outline (run record 28), which no sign-off run has yet taken
  to GDS.
- No `make signoff` of this RTL has run from a clean checkout with an empty cache, and `signoff run --release` has not
  run on 1.1. `make signoff` stops at a sign-off that does not pass, so in run record 27 `make -k -j4 own-signoff` and
  `make handoff` were run by hand on its outputs.
- The ECO's 2 um window takes in a macro's nets when a violation lies beside it: in run record 27 it sent 169 nets,
  most of them an SRAM's data, back to the router.
- The bank pairs' SRAMs lead their registers by less than the clock plan's target of 40 to 60 ps in some pairs, which
  the clock reports give and do not fail: 28.4 to 53.1 ps at SS (four pairs under 40) and 30.2 to 48.3 ps at FF (five
  under 40) in run record 27.
- Mutant survivors in run record 27's sign-off: top 9, 14 and 91 (28 of 30 caught over all modules, 19 of 20 in
  control logic, one more proved equivalent; doc/verification.rst, Surviving mutants, gives each), and channel 98 and
  102.
- The top's detailed routing and its ECO's routing peak at about 32 and 34 GB, so two top runs cannot route side by side
  on a 47 GB machine.
- Not gated, as a candidate for a later revision: the signature unit's T2 hashes.

## Using the repository

The test command, which .ci/run calls:

    make ci

It runs the reference model's self-test, the generated cases check, the clock-phase proof, the channel queues'
equivalence proof with its failing case, the activity table's failing case, the four-state reset simulation of the
RTL, the extra bench's runs (`make bench-extra`) and its faulted copy (`make bench-extra-faults`), the own scripts' failing cases, the channel through global placement
with the flow's constraint checks, `signoff run --only lock,design,bench,coverage,mutants` on vmb_top, `signoff run
--early` on both levels, and the floorplan and scan target checks with their failing cases. `.ci/run` with an empty
HOME passed on clean checkouts of e070089 (17.4 minutes, with top flows sharing the machine), 4707b1c, 0947b1b,
fbbde57 (14.1 minutes), 6b03eb3 (16.6 minutes, beside the top's ECO stage), b4de153 (14.0 minutes), 688cc72 (16.3
minutes) and cae357c (26.2 minutes, beside the clean run's channel), ad5c6a7 (18.0 minutes) and 6df1064 (15.8 minutes, beside a top run); later commits change documents only.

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
sign-off took 60 minutes. In run record 27, which kept the stages up to the top's swap stage from its cache, the
top's functional hold ECO took 49 minutes (three routing sessions), the rest of the top's flow 12 minutes and its
sign-off 25 minutes.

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
