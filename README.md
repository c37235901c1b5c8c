# Brookite-VMB

Brookite-VMB is the cycle-versioned design memory of one emulation-processor cluster, built in ASAP7 at 1.125 GHz. Four
hardened channel partitions (vmb_channel) each terminate one 72 Gb/s link with a 256-bit quarter-rate PHY interface,
CRC-32 framing and credit flow control. The top (vmb_top) serves their remote accesses and the cluster's 128-bit local
fabric port from eight bank pairs of 256x64 SRAM, keeps every line in a current and a next version, and squashes and
replays a run-ahead emulated cycle when a remote write hits its read signatures. The specification is in
[doc/specification.rst](doc/specification.rst), the ports in [doc/interface.rst](doc/interface.rst) and the replay
rules in [doc/replay.rst](doc/replay.rst).

![Placed top](runs/vmb_top.png)

The placed top (drawn by flow/image.py from the placement of run record 07): four channels along the south edge,
sixteen SRAMs in facing pairs along the north edge, and the top's cells between them, coloured by unit.

The design is **not signed off**. The channel is: a whole run of `signoff run signoff/vmb_channel.toml` at RTL
a8c20b4 gave SIGNOFF PASS (27 checks). The top is placed within 3.7% of its clock period, and has no clock tree,
routing or GDS yet. Its own logic is over its planned size. The open items are listed below and in signoff/pending.

## Targets and results

Figures are from the runs named, at the commit whose RTL they used. SS is the kit's slow corner; timing at placement
uses ideal clocks and 5% derates. Records of the runs are in runs/.

| Target | Limit | Measured | Run, RTL commit |
|---|---|---|---|
| Channel setup and hold, every mode and corner | 888.9 / 1,777.8 / 3,555.6 ps | +16.4 ps setup, +2.6 ps hold (SS) after extraction | channel sign-off, 9423cbc |
| Top setup at placement | 888.9 ps, within 5% at this stage | -33.1 ps (3.7%), 880 endpoints | top place, f807f8c |
| Sustained rate | 3.0 accesses per core cycle | prints 3.000: 11,999 of the 12,000 offered accesses in a 4,000-cycle window | bench workload, 7085807 and f807f8c |
| Cells, channel | about 22,000 planned | 14,008 synthesized at QUEUE_DEPTH 12 | channel sign-off, 9423cbc |
| Cells, top's own logic | about 17,000 planned, at most 51,000 synthesized | 69,568 synthesized without buffers and ties | top synthesis, f807f8c |
| Utilization | 62% channel, 56% top | 62.6% channel placed (67.1% routed); top 55.9% as floorplanned | channel and top place, f807f8c |
| SLVT share | at most 25% of cells | 0% (LVT 23.6%, RVT 76.4% in the top) | top place, f807f8c |
| Core insertion at channel flops | 595 ps | 140.6 ps from the channel's clock pin (SS); the top's share not yet built | clock report, 9423cbc |
| Divided insertion | 714 ps | 131.4 to 136.7 ps from the channel's clock pin (SS) | clock report, 9423cbc |
| Skew per domain in the channel | 80 ps | 5.3 ps half, 0.1 ps quarter (SS) | clock report, 9423cbc |
| Core to divided at crossing registers | 100 ps | worst pair 6.6 ps (SS), 2.5 ps (FF) in the channel | clock report, 9423cbc |
| Static IR drop | 1% channel, 2% top | 0.198% channel; top estimated 1.92% with 3.5 mW per SRAM | channel sign-off, 9423cbc; top grid run |
| Remote write to suppression | 5 core cycles | 4 cycles by the replay rules; r9_squash_latency passes | bench squash, 7085807 |
| Testbench | passes; 90% coverage; mutants 85% and 70% | 9 of 9 runs; mutants pass at both levels (3 of 50 survive at the top, 9 of 50 at the channel) | bench and CI sign-off |

Not yet measured: the top's clock tree, insertion and skew across the hierarchy, flat timing, hold at the top, the
top's routing, DRC and LVS.

## What is closed and what is open

Closed:
- vmb_channel: routed, GDS, and SIGNOFF PASS in a whole run.
- Specification, interface, replay rules, top pipeline and channel notes, design review table (doc/).
- Replay protocol model-checked in Murphi (`make model`, outside CI).
- RTL of both levels at full size; reference model; self-checking testbench with nine runs.
- Constraints for func and shift at both levels; proof of the forwarded clock's phase (`make proof`).
- Flow stages through placement for both levels; the channel's back end to GDS with routed views for the top.
- The top's placed timing within 5% of the period.
- CI: the bench with mutants, the channel through global placement, early sign-off of both levels, target checks.

Open:
- Top timing: -33.1 ps at placement after two rounds of pipelining (-422.5 ps before, runs/04, 06 and 07). The clock
  tree, timing repair after it, hold, routing and GDS of the top are next.
- Top size: 69,568 logic cells against 51,000. Three attempts (queue sizing, field trimming, smaller queues)
  reached 55,600 before the pipelining added registers, and every smaller queue lowered the rate below 3.0.
- The top's clock tree, routing, GDS and whole sign-off run; flat timing; the top's scan chains. RTL freeze has not
  been declared.
- The model checker's counterexamples are listed as testbench cases in tests/cases/replay_sequences.rst, and the
  testbench has a named test for each finding they show, but no trace has been replayed on the testbench cycle for
  cycle, so the two have not been compared.
- The target check reads the channel before scan stitching in CI, so its chain items stay open there; the stitched
  chains pass the scan shift simulation.

## Using the repository

The test command, which .ci/run calls:

    make ci

It runs the reference model's self-test, the generated cases check, the clock-phase proof, the channel through global
placement with the flow's constraint checks, `signoff run --only lock,design,bench,mutants` on vmb_top, `signoff run
--early` on both levels, and the floorplan and scan target checks with their failing cases.

Other targets: `make bench` (the nine testbench runs), `make bench-gates` (the same runs with each channel's final
netlist in place of its RTL), `make model` (the Murphi models, needs rumur), `make flow` (both levels through
placement), `make flow-image`.

Required tools: the machine's `signoff` command (the project's sign-off), OpenROAD, Yosys with read_slang, Verilator,
Icarus Verilog, SymbiYosys with Yosys-SMTBMC and Yices, KLayout's Python module, Python 3.11, and the ASAP7 platform of
OpenROAD-flow-scripts at $FLOW_HOME. build/ is a link to a cache folder and is never committed.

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
| runs/ | run table, run records, layout pictures |
