# Brookite-VMB

Brookite-VMB is the cycle-versioned design memory of one emulation-processor cluster, built in ASAP7 at 1.125 GHz. Four
hardened channel partitions (vmb_channel) each terminate one 72 Gb/s link with a 256-bit quarter-rate PHY interface,
CRC-32 framing and credit flow control. The top (vmb_top) serves their remote accesses and the cluster's 128-bit local
fabric port from eight bank pairs of 256x64 SRAM, keeps every line in a current and a next version, and squashes and
replays a run-ahead emulated cycle when a remote write hits its read signatures. The specification is in
[doc/specification.rst](doc/specification.rst), the ports in [doc/interface.rst](doc/interface.rst) and the replay
rules in [doc/replay.rst](doc/replay.rst).

![Placed top](runs/vmb_top.png)

The placed top (drawn by flow/image.py from the placement of run record 09): four channels along the south edge,
sixteen SRAMs in facing pairs along the north edge, and the top's cells between them, coloured by unit.

## Status

The design is **not signed off**. Both levels are routed to GDS and `signoff run` has run whole at both (run record
09, flow of 75010b9, RTL f807f8c). vmb_channel gives SIGNOFF PASS (27 checks). vmb_top fails three items, each listed
in signoff/pending with its figure: size, hold at FF at 20 SRAM inputs (-15.8 ps), and electrical (PHY ports with no
buffer, slew on a tie cell's net, scan_mode's net and high-fanout nets). Its other checks pass, gatesim, LVS, DRC
and equivalence among them.

The flow now repairs the routed top in two ECO stages (tie splits, hold and slew at FF with incremental routing, then
SLVT swaps at SS with a larger margin into the channels). Its first run, record 10, ended detailed routing at the
iteration limit with 1,510 violations, most on the new buffer trees' nets, so no figure here comes from it; `make`
rebuilds the top through these stages. A partial sign-off run on that layout (slack and electrical only) passed every
slack and slew item, at +9.9 ps setup and +2.3 ps hold, leaving only the PHY ports' buffers.

The RTL is frozen at f807f8c. From here an RTL change needs a reason from a report, a review or a failing test. The
outline that it gives:

| Level | Outline | Area | Utilization, as the specification defines it | Cells and macros over the core (signoff) |
|---|---|---|---|---|
| vmb_top | 331.776 x 166.860 um | 55,360 um2 | 55.2% floorplanned, 56.6% placed | cell area 10,945 um2 beside 16 SRAMs and 4 channels in a core of 54,288 um2 |
| vmb_channel | 59.94 x 59.94 um | 3,593 um2 | 62.0% floorplanned, 62.6% placed, 67.1% routed | cell area 2,241 um2 in a core of 3,339 um2 |

## Targets and results

Figures from the whole sign-off runs of run record 09 (flow of 75010b9, RTL f807f8c) unless named otherwise. SS is the
kit's slow corner.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Channel, every mode and corner | 888.9 / 1,777.8 / 3,555.6 ps | +16.4 ps setup, +2.6 ps hold; SIGNOFF PASS | channel sign-off, 09 |
| Top setup, every mode | 888.9 ps (func), 5 ns (shift) | +9.8 ps worst | top sign-off, 09 |
| Top hold, every mode and corner | 0 | -15.8 ps at FF, 20 SRAM data inputs (open) | top sign-off, 09 |
| Sustained rate | 3.0 accesses per core cycle | 3.000 | bench workload |
| Cells, top's own logic | at most 51,000 synthesized | 69,564 (open) | top sign-off, 09 |
| SLVT share | at most 25% of cells | top: 1.7% at placement, raised by 1,165 ECO swaps | flow, 09 |
| Core insertion at top flops | 350 ps | 240.7 to 337.7 ps with the SRAM pins (SS, estimated at global route) | flow, 09 |
| Channel feeds, SRAM lead | channels with the top's flops; SRAMs 40 to 60 ps ahead | channel pins 193 to 228 ps against 153; outer SRAM pairs up to 66 ps late | flow tree stage, 09 |
| Static IR drop | 1% channel, 2% top | passes at both levels | sign-off ir, 09 |
| Testbench, gate level | passes | bench, coverage, mutants and gatesim pass at both levels | sign-off, 09 |

The project's own scripts ran on run 09's sign-off outputs (`make own-signoff`, flow of 482550a; run record 09):
reset simulation of the RTL and of both final netlists, scan shift simulation of both levels (24 chains at the top,
22,567 scan flops), the clock reports at SS and FF (channel, top and flat: worst crossing difference 81.3 ps against
100, core skew across the hierarchy 83.4 ps against 100), utilization and Vt share pass. Flat timing misses setup at SS
by 6.2 ps at two of channel 1's registers, a path that the channel's timing view reads at +66.1 ps, and hold at FF by
15.8 ps at the SRAM inputs that sign-off also names.

## What is closed and what is open

Closed:
- vmb_channel: routed, GDS, SIGNOFF PASS in a whole run with the current testbench.
- vmb_top: routed with no DRC violations, GDS, ECO stage on extracted parasitics, hand-off views, whole sign-off run
  with every miss listed; setup met in every mode and corner.
- Scan chains stitched at both levels (24 chains at the top); scan_en built as a tree.
- Coverage and mutants in CI; RTL frozen at f807f8c.

Open:
- The top's ECO repair stage (run record 10) leaves 1,510 routing violations (649 shorts), mostly on the nets of the
  buffer trees that it builds for slew, and does not yet fail on them; the router had also twice stopped on a pin
  with no access point (DRT-1231), which the stage now handles by routing that net again. A stage's log is named
  after its output without the extension, so the log of 7_2_repair.odb (and of 7_route.odb) is overwritten by that
  of the SPEF extracted from it.
- Size: 69,564 logic cells against 51,000.
- Hold at FF at the outer bank pairs' SRAM inputs (-15.8 ps), which follows from their late clock feeds; the feeds
  of the channels are late too (see the specification's clock-tree section).
- Electrical: the PHY ports have no buffer, since the channels' pins abut the die edge; slew misses on a tie cell's
  net that serves 20 loads across 256 um, on scan_mode's net, which placement repair skips while case analysis holds
  it, and on high-fanout nets in bank pair 1 and the signature unit.
- Flat timing: setup at SS -6.2 ps into channel 1 (the channel's timing view is 72 ps optimistic on that path), and
  the hold miss above.
- The testbench does not check the absolute number of clk_scan edges from a link reset in capture (see the test plan).
- The model checker's traces have not been replayed on the testbench cycle for cycle.

## Using the repository

The test command, which .ci/run calls:

    make ci

It runs the reference model's self-test, the generated cases check, the clock-phase proof, the four-state reset
simulation of the RTL, the own scripts' failing cases, the channel through global placement with the flow's constraint
checks, `signoff run --only lock,design,bench,coverage,mutants` on vmb_top, `signoff run --early` on both levels, and
the floorplan and scan target checks with their failing cases. On a clean checkout of 5b6130e it took 14.5 minutes.

| Target | What it does |
|---|---|
| `make signoff` | both levels from the committed files to GDS, `signoff run` on the channel then the top, then `make own-signoff` |
| `make flow-channel-backend`, `make flow-top-backend` | one level to GDS with its hand-off views |
| `make own-signoff` | the own scripts on the sign-off outputs: reset and scan simulations, clock reports at SS and FF, flat timing, utilization, Vt share |
| `make check-targets-final`, `make check-targets-final-top` | the floorplan and scan targets on the routed databases |
| `make bench`, `make bench-gates` | the nine testbench runs on the RTL, or with the channel's final netlist in place of each channel |
| `make model` | the Murphi models (needs rumur, outside CI) |
| `make flow`, `make flow-image` | both levels through placement, the layout pictures |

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
