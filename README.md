# Brookite-VMB

Brookite-VMB is the cycle-versioned design memory of one emulation-processor cluster, built in ASAP7 at 1.125 GHz. Four
hardened channel partitions (vmb_channel) each terminate one 72 Gb/s link with a 256-bit quarter-rate PHY interface,
CRC-32 framing and credit flow control. The top (vmb_top) serves their remote accesses and the cluster's 128-bit local
fabric port from eight bank pairs of 256x64 SRAM, keeps every line in a current and a next version, and squashes and
replays a run-ahead emulated cycle when a remote write hits its read signatures. The specification is in
[doc/specification.rst](doc/specification.rst), the ports in [doc/interface.rst](doc/interface.rst) and the replay
rules in [doc/replay.rst](doc/replay.rst).

![Placed top](runs/vmb_top.png)

The placed top of run record 11 (drawn by flow/image.py): four channels on the PHY buffer band along the south edge
(the band's 2,060 port buffers in orange, with the top's other loose cells), sixteen SRAMs in facing pairs along the
north edge, and the top's units between them: the four ports' request and response queues (blue), the bank pairs
(purple), the local request and response queues (olive, grey), the signature unit (green), the crossbars (pink,
brown), the replay control (light blue) and the local port (red).

## Status

The design is **not signed off**. Run record 11 rebuilt both levels from a clean cache (RTL f807f8c, flow of the
commits up to beed3ce) with the changes that run 09's misses called for. vmb_channel gives SIGNOFF PASS (27 checks).
vmb_top now passes the electrical item (a buffer at every PHY port, no slew or capacitance miss), setup in every mode
and corner, size against the corrected planned size, DRC, LVS, equivalence and gatesim. Its whole sign-off run fails
on hold at FF at 233 SRAM inputs (-29.9 ps), because this run skipped the hold stage of the routed-database ECO for
time, on the PHY buffers' supply pins (a power-grid stage fault, fixed in the flow since and not yet rerun), and on
four shorts where the band's top rail meets the channels (the floorplan now leaves an empty row there, not yet
rerun). The project's own flat timing passes setup in both modes and adds hold misses at the PHY transmit outputs,
which the channel's timing view does not show. Each miss is in signoff/pending with its cause.

The floorplan departs from the requirements in one point: the channels stand one row above a band of eight standard-cell
rows along the south edge instead of abutting it, because a channel on the edge leaves no room for the port buffers that
sign-off requires (see the specification's floorplan section and cases A1 and A2 of the design review).

The RTL is frozen at f807f8c. The outline is 331.776 x 166.860 um (55,360 um2).

| Level | Outline | Area | Utilization, as the specification defines it | Cells and macros over the core (signoff) |
|---|---|---|---|---|
| vmb_top | 331.776 x 166.860 um | 55,360 um2 | 55.9% floorplanned | 83,990 cells beside 16 SRAMs and 4 channels in a core of 54,288 um2 |
| vmb_channel | 59.94 x 59.94 um | 3,593 um2 | 62.0% floorplanned, 67.7% routed | cell area 2,241 um2 in a core of 3,339 um2 |

## Targets and results

Figures from run record 11 (whole sign-off runs and `make own-signoff` on their outputs) unless named otherwise. SS
is the kit's slow corner.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Channel, every mode and corner | 888.9 / 1,777.8 / 3,555.6 ps | +16.4 ps setup, +2.6 ps hold; SIGNOFF PASS | channel sign-off, 11 |
| Top setup, every mode and corner | 888.9 ps (func), 5 ns (shift) | met, +7.7 ps worst (SS) | top sign-off, 11 |
| Top hold, every mode and corner | 0 | -29.9 ps at FF, 233 SRAM inputs (open) | top sign-off, 11 |
| Sustained rate | 3.0 accesses per core cycle | 3.000 | bench workload |
| Cells, top's own logic | at most 105,000 synthesized | 69,564 | top sign-off, 11 |
| Port buffers, slew, capacitance | a buffer at every port; Liberty limits | met | top sign-off, 11 |
| SLVT share | at most 25% of cells | top 6.3%, channel 0.0% | own Vt share, 11 |
| Core insertion at top flops | 350 ps | 285.6 to 317.2 ps, skew 31.6 ps (SS) | own clock report, 11 |
| Core skew across the hierarchy, crossing registers | 100 ps | 51.8 ps; worst crossing pair 35.0 ps (SS), 36.2 ps (FF) over 2,148,120 pairs (runs/crossing_registers.rst) | own flat clock report and crossing report, 11 |
| Channel feeds, SRAM lead | channels with the top's flops; SRAMs 40 to 60 ps ahead | channel pins -7.6 to +17.5 ps of target; SRAM pairs 39 to 55 ps ahead (estimated at the tree stage) | flow tree stage, 11 |
| Flat timing, both modes, SS and FF | met | setup met; hold misses at PHY transmit outputs and SRAM inputs (open) | own flat timing, 11 |
| Testbench, gate level | passes | bench, coverage, mutants and gatesim pass at both levels | sign-off, 11 |

## What is closed and what is open

Closed:
- vmb_channel: routed, GDS, SIGNOFF PASS in a whole run (run 11).
- vmb_top: PHY port buffers in a band under the channels, slew and capacitance met at sign-off, size met, setup met
  in every mode and corner, registers' insertion 317.2 ps at most.
- Channel timing views carry each input's capture-clock uncertainty, its derates and a 100 ps input transition; the
  flat setup miss into channel 1 of run 09 is gone.
- The routed-database ECO adds only the last hold buffers and swaps thresholds, and fails on any routing violation or
  unrouted net. Each stage's log has a name of its own.
- The testbench checks the clk_scan edges from a link reset in capture, catching the half-rate gate's test enable
  stuck at 0, and replays the model checker's counterexamples as directed traces, each failing on its rule turned
  back (`make -f tb/tb.mk bench-faults`).
- CI checks the channel's scan chains on its stitched database. Hand-off scripts (`make handoff`,
  `make crossing-report`, `make crossing-slack`, `make exceptions-count`) and the exceptions table are in.

Open:
- Hold at FF at the SRAM inputs of bank pairs 6 and 7 (-29.9 ps): the ECO's hold stage must run on the routed top.
- The PHY buffers' supply pins and four shorts between the band's top rail and the channels' south edges. Both are
  fixed in the flow (the power-grid stage connects the buffers, and an empty row now separates the band from the
  channels), and neither fix has been through a routed run.
- Flat timing: hold at the PHY transmit outputs (-18.4 ps at SS), which the channel's view reads as met because its
  output arcs are not corrected as its input arcs are; the 80 ps setup margin into the channels in the swap stage is
  to go once flat timing has confirmed the views.
- The far channel and SRAM feeds stay up to 17.5 ps after their targets (bank pair 0 leads by 39 ps against 40),
  while the registers have about 30 ps of insertion left: the tree stage judges the hold-back on an estimate that read
  16 ps high.
- No `make signoff` has yet run end to end on the current flow: run 11's top went from the router to the swap stage
  by hand.
- The flat timing report's list of paths across the channel boundary was seen to show only channel 0's paths on a
  synthesized stand-in (not on the test case); its verdict covers every endpoint by clock.
- The new testbench checks (clk_scan edges in capture, the model checker's traces) have run on the RTL, with bench,
  coverage and mutants passing, but not yet at gate level (bench-gates, sign-off's gatesim). Run 11's sign-off ran
  the testbench of 91885f9, before them. Five traces run at the design's counts rather than the model's, and one
  reads 64 lines for the one that it names, as the test plan says.

## Using the repository

The test command, which .ci/run calls:

    make ci

It runs the reference model's self-test, the generated cases check, the clock-phase proof, the four-state reset
simulation of the RTL, the own scripts' failing cases, the channel through global placement with the flow's constraint
checks, `signoff run --only lock,design,bench,coverage,mutants` on vmb_top, `signoff run --early` on both levels, and
the floorplan and scan target checks with their failing cases. On a clean checkout of 511936d it took 8.8 minutes.

| Target | What it does |
|---|---|
| `make signoff` | both levels from the committed files to GDS, `signoff run` on the channel then the top, then `make own-signoff` |
| `make flow-channel-backend`, `make flow-top-backend` | one level to GDS with its hand-off views |
| `make own-signoff` | the own scripts on the sign-off outputs: reset and scan simulations, clock reports at SS and FF, flat timing, utilization, Vt share |
| `make check-targets-final`, `make check-targets-final-top` | the floorplan and scan targets on the routed databases |
| `make bench`, `make bench-gates` | the nine testbench runs on the RTL, or with the channel's final netlist in place of each channel |
| `make model` | the Murphi models (needs rumur, outside CI) |
| `make flow`, `make flow-image` | both levels through placement, the layout pictures |
| `make handoff` | each level's GDS, LEF, Liberty, netlist, SPEF, SDC and crossing report under build/handoff, with a manifest |
| `make crossing-report`, `make crossing-slack`, `make exceptions-count` | the crossing-register report, the slack between ratios and the exceptions' matches for doc/exceptions.rst |
| `make flow-eco-cases` | the routed-database ECO's failing cases (outside CI, about an hour) |

`OWN_TOP_SOURCE=export` runs the top's own scripts on a netlist and estimated SPEF exported from the flow's newest top
database, before the top has a sign-off run.

Required tools: the machine's `signoff` command (the project's sign-off), OpenROAD, Yosys with read_slang, Verilator,
Icarus Verilog, SymbiYosys with Yosys-SMTBMC and Yices, KLayout's Python module, Python 3.11, and the ASAP7 platform of
OpenROAD-flow-scripts at $FLOW_HOME. build/ is a link to a cache folder and is never committed. A clean `make signoff`
takes about six hours on 15 cores, most of it in the top's placement and detailed routing.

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
