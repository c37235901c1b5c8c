# Brookite-VMB

Brookite-VMB is the cycle-versioned design memory of one emulation-processor cluster, built in ASAP7 at 1.125 GHz. Four
hardened channel partitions (vmb_channel) each terminate one 72 Gb/s link with a 256-bit quarter-rate PHY interface,
CRC-32 framing and credit flow control. The top (vmb_top) serves their remote accesses and the cluster's 128-bit local
fabric port from eight bank pairs of 256x64 SRAM, keeps every line in a current and a next version, and squashes and
replays a run-ahead emulated cycle when a remote write hits its read signatures. The specification is in
[doc/specification.rst](doc/specification.rst), the ports in [doc/interface.rst](doc/interface.rst) and the replay
rules in [doc/replay.rst](doc/replay.rst).

![Routed top](runs/vmb_top.png)

The routed top of run record 14 (drawn by flow/image.py from the routed database, legend in the picture): four
channels on the PHY buffer band along the south edge, sixteen SRAMs in facing pairs along the north edge, and the
top's units between them.

## Status

The design is **not signed off**. Run record 13 is the first `make signoff` from a clean checkout with an empty cache
(RTL f807f8c, flow of d32edec, 239.5 minutes). vmb_channel gives SIGNOFF PASS, and SIGNOFF PASS again under
`signoff run --release`. vmb_top gave SIGNOFF FAIL on hold in shift mode at FF, -2.8 ps at three lf_req_data inputs
into u_local_port's scan flops, and on a stale pending row. The routed-database hold ECO now has a shift-mode stage
(7_4_shift) and reads the extracted wires before the constraints, so that it takes the port budgets' reference
register that sign-off takes (run record 14). signoff/pending is empty. Run 14, a clean `make signoff` of 544c9d0,
has not finished; until it does, the figures below are run 13's.

The floorplan departs from the requirements in one point: the channels stand one row above a band of eight standard-cell
rows along the south edge instead of abutting it, because a channel on the edge leaves no room for the port buffers that
sign-off requires (see the specification's floorplan section and cases A1 and A2 of the design review).

The RTL is frozen at f807f8c. The outline is 331.776 x 166.860 um (55,360 um2).

| Level | Outline | Area | Utilization, as the specification defines it | Cells and macros over the core (signoff) |
|---|---|---|---|---|
| vmb_top | 331.776 x 166.860 um | 55,360 um2 | 55.8% floorplanned | 83,975 cells beside 16 SRAMs and 4 channels in a core of 54,288 um2 |
| vmb_channel | 59.94 x 59.94 um | 3,593 um2 | 62.0% floorplanned, 67.2% routed | cell area 2,244 um2 in a core of 3,339 um2 |

## Targets and results

Sign-off figures from run record 13 (whole runs with --record, runs/signoff.csv, commit d32edec); the own scripts'
figures from run record 13 where the run column says 13, and from run record 12 (flow of 377a564 with its ECO run
by hand, sign-off outputs of that run) where it says 12. SS is the kit's slow corner.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Channel, every mode and corner | 888.9 / 1,777.8 / 3,555.6 ps | +18.1 ps setup, +4.8 ps hold; SIGNOFF PASS, and PASS with --release | channel sign-off, 13 |
| Top setup, every mode and corner | 888.9 ps (func), 5 ns (shift) | met, +4.8 ps worst (SS) | top sign-off, 13 |
| Top hold, every mode and corner | 0 | missed: -2.8 ps in shift mode at FF at 3 of 37,752 endpoints (open); func at FF +0.8 ps | top sign-off, 13 |
| Slew, capacitance and fanout | Liberty limits | met, no pin over a limit | top sign-off, 13 |
| Sustained rate | 3.0 accesses per core cycle | 3.000 | bench workload |
| Cells, top's own logic | at most 105,000 synthesized | 69,564, buffers and ties aside (75,660 in all) | top sign-off, 13 |
| SLVT share | at most 25% of cells | top 6.5% (5,509 of 85,206), channel 0.0% | own Vt share, 13 |
| Core insertion at top flops | 350 ps | 287.2 to 323.9 ps, skew 36.7 ps (SS); 173.8 to 204.0 ps, skew 30.2 ps (FF) | own clock report, 13 |
| Core skew across the hierarchy, crossing registers | 100 ps | 46.2 ps (SS), 28.7 ps (FF); worst crossing pair 39.4 ps (SS), 32.7 ps (FF) over 1,074,060 pairs a corner (runs/crossing_registers.rst) | own flat clock report and crossing report, 12 |
| SRAM clock lead on the bank's registers | the plan's 40 to 60 ps | 30.5 to 54.6 ps (SS), 17.3 to 43.5 ps (FF), every pair ahead; pairs 6 and 7 at SS and six pairs at FF under 40 ps | own clock report, 13 |
| Flat timing, both modes, SS and FF | met | func at SS and FF and shift at SS met; shift at FF misses hold by 2.4 ps at 2 clk_scan endpoints (open) | own flat timing, 13 |
| Testbench, gate level | passes | bench, coverage, mutants and gatesim pass at both levels | sign-off, 13 |

## What is closed and what is open

Closed:
- vmb_channel: routed, GDS, SIGNOFF PASS in a whole run with --record and again with --release, from a clean
  checkout with an empty cache (run 13); its files are byte for byte those of run 12.
- vmb_top: PHY port buffers in a band under the channels, with their supply pins on the grid; size, grid, IR drop,
  routing, DRC, LVS, equivalence, gatesim, electrical, setup in every mode and corner, and hold in func mode pass
  (run 13).
- Slew: the fanout cap of 32 in placement's and global routing's repair split the four nets that missed in run 12;
  the routed top of run 13 has no pin over a limit.
- The floorplan repeats: each bank pair's SRAMs are placed in instance-name order, where a sort of database handles
  had put them either way round from one run to the next.
- The routed-database ECO's buffer path ran for the first time: 62 hold buffers legalized and routed with 0
  violations and no unrouted net.
- Flat timing passes func mode at SS and FF and shift mode at SS on run 13's layouts; the channel's views take every
  arc from clk_core at the 40 ps edge that the top is held to.

Open:
- Hold in shift mode at FF, -2.8 ps at three lf_req_data inputs of u_local_port (run 13). The shift-mode hold ECO of
  run record 14 is written; its sign-off run has not finished.
- `make own-signoff` stopped with `make signoff` at the top's FAIL and was started by hand on run 13's outputs; its
  reset and scan simulations, clock reports (flat: worst crossing difference 46.2 ps at SS, 35.8 ps at FF),
  utilization (top 55.8%, channel 62.0%) and Vt share pass, and flat timing misses hold in shift mode at FF by
  2.4 ps at two clk_scan endpoints, the same miss as sign-off's. The crossing report, `make handoff` and the top's --release run
  have not run on run 13's layouts; where the table says 12, the figure is run 12's.
- The channels' feeds arrive 13.3 to 29.7 ps after their target at SS and 8.4 to 23.6 ps at FF (run 13), because the
  tree stage's hold-back of the register tree does not trigger; the core skew across the hierarchy was 46.2 ps
  against 100 in run 12.
- SRAM pairs 6 and 7 lead their registers by 30.5 and 32.3 ps at SS, and six pairs by 17.3 to 33.1 ps at FF, under
  the plan's 40 ps (run 13). Every pair leads, and hold at their inputs is met in func mode.
- The top's detailed routing needs about 27 GB, so two top runs cannot route side by side on a 47 GB machine.
- Release 1.0 is not made.

## Using the repository

The test command, which .ci/run calls:

    make ci

It runs the reference model's self-test, the generated cases check, the clock-phase proof, the four-state reset
simulation of the RTL, the own scripts' failing cases, the channel through global placement with the flow's constraint
checks, `signoff run --only lock,design,bench,coverage,mutants` on vmb_top, `signoff run --early` on both levels, and
the floorplan and scan target checks with their failing cases. On a clean checkout of 3ffb5b2 it took 6.7 minutes.

| Target | What it does |
|---|---|
| `make signoff` | both levels from the committed files to GDS, `signoff run` on the channel then the top, then `make own-signoff` |
| `make flow-channel-backend`, `make flow-top-backend` | one level to GDS with its hand-off views |
| `make own-signoff` | the own scripts on the sign-off outputs: reset and scan simulations, clock reports at SS and FF, flat timing, utilization, Vt share |
| `make check-targets-final`, `make check-targets-final-top` | the floorplan and scan targets on the routed databases |
| `make bench`, `make bench-gates` | the nine testbench runs on the RTL, or with the channel's final netlist in place of each channel |
| `make model` | the Murphi models (needs rumur, outside CI) |
| `make flow`, `make flow-image` | both levels through placement; the layout pictures, from the routed databases |
| `make handoff` | each level's GDS, LEF, Liberty, netlist, SPEF, SDC and crossing report under build/handoff, with a manifest |
| `make crossing-report`, `make crossing-slack`, `make exceptions-count` | the crossing-register report, the slack between ratios and the exceptions' matches for doc/exceptions.rst |
| `make flow-eco-cases` | the routed-database ECO's failing cases (outside CI, about an hour) |

`OWN_TOP_SOURCE=export` runs the top's own scripts on a netlist and estimated SPEF exported from the flow's newest top
database, before the top has a sign-off run.

Required tools: the machine's `signoff` command (the project's sign-off), OpenROAD, Yosys with read_slang, Verilator,
Icarus Verilog, SymbiYosys with Yosys-SMTBMC and Yices, KLayout's Python module, Python 3.11, and the ASAP7 platform of
OpenROAD-flow-scripts at $FLOW_HOME. build/ is a link to a cache folder and is never committed. A clean `make signoff`
took 239.5 minutes on 15 cores in run 13, most of it in the top's two detailed routes.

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
