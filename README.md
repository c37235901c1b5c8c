# Brookite-VMB

Brookite-VMB is the cycle-versioned design memory of one emulation-processor cluster, built in ASAP7 at 1.125 GHz. Four
hardened channel partitions (vmb_channel) each terminate one 72 Gb/s link with a 256-bit quarter-rate PHY interface,
CRC-32 framing and credit flow control. The top (vmb_top) serves their remote accesses and the cluster's 128-bit local
fabric port from eight bank pairs of 256x64 SRAM, keeps every line in a current and a next version, and squashes and
replays a run-ahead emulated cycle when a remote write hits its read signatures. The specification is in
[doc/specification.rst](doc/specification.rst), the ports in [doc/interface.rst](doc/interface.rst) and the replay
rules in [doc/replay.rst](doc/replay.rst).

![Placed channel](runs/vmb_channel.png)

The design is **not signed off**. The RTL is complete at full size, the testbench passes, and the channel is placed
with every clock met. The top is placed but misses its clock by 48% of the period, and its own logic is over its
planned size. Both are open below.

## Targets and results

Figures are from the runs named, at the commit given. SS is 0.63 V, 100 C; timing at placement uses ideal clocks and
5% derates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock | 1.125 GHz (888.9 ps) | channel placed: all clocks met (clk_half 0.0 ps, clk_core +196.7 ps) | channel place, 0afd0f5 |
| Clock, top | 888.9 ps | top placed: WNS -429.8 ps, 3,343 endpoints | top place, RTL 6e42589, flow 0afd0f5 |
| Sustained rate | 3.0 accesses per core cycle | 3.000 | bench workload, d7c1b91 |
| Cells, channel | about 22,000 planned | 14,042 placed (QUEUE_DEPTH 12) | channel place, 0afd0f5 |
| Cells, top's own logic | about 17,000 planned; sign-off allows 51,000 | 62,238 synthesized without buffers and ties | top synthesis, d7c1b91 |
| Utilization | 62% channel, 56% top | 62.6% channel; top not yet measured by the specification's definition | channel place, 0afd0f5 |
| SLVT share | at most 25% of cells | 0% (no SLVT mapped) | channel place, 0afd0f5 |
| Remote write to suppression | 5 core cycles | 4 cycles by the replay rules; bench r9_squash_latency passes | bench squash, d7c1b91 |
| Testbench | pass, 90% coverage, mutants 85% / 70% | 9 of 9 runs; 99.7% lines, 98.8% branches; 28/30, 18/20 | bench, a8625a3 |

Not yet measured: insertion delay, skew and the crossing-register report (our own scripts are in place and run at the
clock-tree stage), IR drop, hold at FF, routing, DRC and LVS.

## What is closed and what is open

Closed:
- Specification, interface, replay rules, top pipeline and channel notes, design review table (doc/).
- Replay protocol model-checked in Murphi (`make model`, outside CI).
- RTL of both levels at full size; reference model; self-checking testbench with nine runs.
- Constraints for func and shift at both levels; proof of the forwarded clock's phase (`make proof`).
- Flow stages through placement for both levels, channel views for the top, CI.

Open (each stands in signoff/pending with its figure):
- Top timing: the arbitration, bank-pair read cycle and replay control are being pipelined (runs/04_top_placement_timing.rst).
- Top size: 62,238 logic cells against 51,000.
- Clock trees, routing, GDS and whole sign-off runs at both levels; RTL freeze has not been declared.

## Using the repository

The test command, which .ci/run calls:

    make ci

It runs the reference model's self-test, the generated cases check, the clock-phase proof, the channel through global
placement with the flow's constraint checks, `signoff run --only lock,design,bench,mutants` on vmb_top, `signoff run
--early` on both levels, and the floorplan and scan target checks with their failing cases.

Other targets: `make bench` (the nine testbench runs), `make model` (the Murphi models, needs rumur), `make flow` (both
levels through placement), `make flow-image`.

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
