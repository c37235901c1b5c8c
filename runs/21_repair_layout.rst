Repair layout: link sessions, squashed local writes, squash ranges and timed shift mode
=======================================================================================

Changes
-------

The RTL and constraints changed in five points, so both levels are laid out again:

- Link sessions (vmb_port_register.sv). A write waiting in the channel-port register when link_up falls is
  discarded, and a new session takes no access and launches no response until every access of the earlier ones has
  left the top. The one-bit link epoch had let a response cross two link resets.
- Squashed local writes (vmb_request_queue.sv, vmb_bank_pair.sv, vmb_top.sv). Every local queue entry carries a
  squashed bit, so that a local write held past the reuse of its own stamp is not written.
- Squash ranges (vmb_replay_control.sv, vmb_bank_pair.sv). A range may step over a relabel's committed stamp, which its
  hole bit keeps out of the squashed class, so one emulated cycle squashed again and again uses one range a pass.
- Shift constraints. Both levels take the divider gates' SE as 0 in shift mode, so that clk_scan times every
  divided-clock register, and the PHY inputs have 0 ps of external hold in shift mode, as every other input.
- Flow. The top's leaf drivers are sized against 60 ps at SS (was 68) with the kit's DC clock gates above ICGx5, and
  the PHY receive inputs' band buffers are HB4xp67 (below).

Runs
----

Three runs on 15 cores, two of them sharing the machine with testbench and sign-off runs:

- Trial 1 in a working cache at 86712b7 (the earlier RTL, the new constraints, the 60 ps leaf limit): the channel to
  its views and sign-off, the top to global routing.
- Trial 2 in the same cache at 3962856 with the link-session RTL merged (c88ae09): the top to detailed routing, which
  was stopped at 40% of its first pass, since two flows and the benches held a load of 20 on 15 cores.
- ``make signoff`` on a clean checkout of aa4ddd5 (the whole repaired RTL) with an empty cache, started at 20:19. Its
  channel sign-off failed on the locked bench (below), and `make signoff` then stopped the top's flow after its tree
  stage. It was started again at 21:21 in the same checkout brought to 7f64b7a, which adds only signoff/pending, and
  the top went on from its hold stages with every earlier stage kept by its content stamps.

The channel
-----------

The channel's RTL is unchanged. In shift mode its hold stage now reads the gearbox's receive registers behind the
divider gates as sign-off does (worst -27.8 ps at u_rx_gearbox flops before repair, ``6_cts_hold_before.txt``); those
paths were already repaired by the flow, which had freed scan_mode, but sign-off had not timed them. Sign-off at
7f64b7a::

    SIGNOFF OPEN vmb_channel (not signed off): 23 passed; open: bench, coverage, mutants, gatesim

Timing, clocks, electrical, IR, DRC and LVS pass. setup +28.9 ps, hold +4.2 ps, 3.12 mW, cell area 2,118.3 um2, wire
65,127 um, 8 exceptions (the SE case analysis is the eighth). The open checks are the locked bench's two runs under the
repaired range rule, which every level's bench includes (below).

The locked bench
----------------

The locked bench's scoreboard keeps the squash ranges by the rule before the hole. Where a relabel falls between two
squashes of one emulated cycle it counts a second range, so it expects lf_req_ready low for want of an entry where the
repaired control still has one::

    fail run/test=squash: BENCH FAIL cycle 8810: lf_req_ready high with 246 free stamps and no free squash entry, after: [1197] phase squash_crossing
    fail run/test=cases: BENCH FAIL cycle 38730: lf_req_ready high with 203 free stamps and no free squash entry, after: [30226] phase trace_pipeline_relabel

The bench is not edited. The two runs, and coverage, mutants and gatesim, which need every run to pass, stand in
signoff/pending at both levels. So neither level can give SIGNOFF PASS, nor pass --release, until the locked bench
follows the repaired rule, and coverage and mutants have not judged the repaired RTL. The extra bench's nine runs
(``make bench-extra``), which include one test of each repaired defect, pass; each of its five new runs failed on the
RTL before the repair.

PHY inputs in shift mode
------------------------

With 0 ps of external hold at the PHY inputs and BUFx4 band buffers, trial 1's top read -7.0 ps at the channels' PHY
pins in its shift hold stage (with the 20 ps margin on the channels' clock pins) and added 1,888 hold buffers, 1,849 of
them in the eight band rows. Global routing then ran more than 24 extra iterations on overflow and was stopped. The
receive inputs now take HB4xp67 in the band, which has BUFx4's width and about 16 ps more delay at FF. In trial 2 the
shift hold stage added 7 buffers and global routing ended with no overflow after 5 extra iterations; in the clean run
72 and no overflow after 5.

Setup at global route
---------------------

Both trial 2 and the clean run leave global routing at about -70 ps (-75.8 and -70.2 ps), against -17.8 ps in run
record 20. The worst path runs from a signature register through a fanout tree that repair_design built (a BUFx2 of 32
loads at 223 ps of slew, then a cloned BUFx4 of 16) to the replay control, with the launch clock at 364.2 ps and the
capture clock at 307.6 ps. On placement's estimate the same path reads -31.7 ps: the routed clock wires widen the gap
between the two leaf buffers (BUFx4, 59.2 and 44.4 ps). repair_timing reported +5.0 ps at its end in both runs, before
the second electrical repair, the legalization and the incremental route. The clean run's tree at global route (ps, SS):

============= ====== ====== ====== ====== ======
Group         Sinks  Min    Max    Mean   Spread
============= ====== ====== ====== ====== ======
all           12,153 291.3  359.9  328.1  68.7
gated         7,148  312.6  359.4  329.3  46.8
ungated       5,005  291.3  359.9  326.5  68.7
============= ====== ====== ====== ====== ======

Storage gates in trial 2's tree: ICGx2 26, ICGx3 78, ICGx4 230, ICGx5 70, ICGx5p33DC 20, ICGx6p67DC 3 and ICGx8DC 3.

Detailed routing and setup swaps
--------------------------------

The clean run's detailed routing took 55 minutes at 12 threads with 43,287, 11,804, 10,198, 901, 104, 10, 1, 1 and 0
violations after its iterations, peak 28.7 GB, and no antenna violation. On the extracted wires at SS the setup swaps
took the top from -80.6 ps (338 failing endpoints, -6,438.3 ps total) to +9.6 ps with 6,612 cells on SLVT::

    clock               period_ps     wns_ps     tns_ps  wns_pct  failing
    clk_core                888.9      -80.6    -6438.3     -9.1      338     (before)
    clk_core                888.9        9.6        0.0      1.1        0     (after)

Two pins of one net in a channel response queue are left at 323.8 ps of slew against 320, which the functional hold
ECO takes a repeater for.

Clock slew at TT
----------------

With the 60 ps leaf limit, flow/clock_slew.tcl still found 5 drivers with a register clock pin over 57 ps at TT on the
routed wires (worst 63.5 ps of 12,157 pins):

============================================================================ ============ ============ ============
Driver                                                                       From         To           Slew (ps)
============================================================================ ============ ============ ============
bank0_sram_clock_end, bank1_sram_clock_end, bank7_sram_clock_end             BUFx6f       BUFx8        59.5 to 49.5
g_port[2].u_request_queue/g_payload[0].u_payload/g_slice[0].u_gate/u_icg     ICGx5p33DC   ICGx8DC      63.5 to 57.2
g_port[2].u_request_queue/g_payload[1].u_payload/g_slice[0].u_gate/u_icg     ICGx5        ICGx5p33DC   57.0 to 52.9
============================================================================ ============ ============ ============

The gate at 63.5 ps drives only 7 flops, so its wire, not its load count, sets the slew; it was not examined further.
The sizes go through the functional hold ECO, which in run record 20 left 2 routing violations with four sizes.

The functional hold ECO
-----------------------

Its first attempt stopped before any repair on the swap stage's report of the pins over a slew limit:
``g_port[0].u_response_queue/_1246_/A ... is not a cell pin of the database``. The report gives the timer's names, in
which the database's escaped brackets are plain, and the stage looked the instance up in the database; run record
20's one net had no bracket in its path. The pin is now found by the timer (d54fe7d). Run again at d54fe7d in the same
cache (the channel's ECO stage ran again on its changed script, kept its wires, and its views came out the same, so
the top kept every earlier stage), the stage took 16 cells to slower twins (worst hold -6.0 ps), added 64 hold
buffers, and then failed to legalize the two resized storage gates::

    [INFO DPL-0034] Detailed placement failed on the following 2 instances:
    [INFO DPL-0035]  g_port\[2\].u_request_queue/g_payload\[0\].u_payload/g_slice\[0\].u_gate/u_icg
    [INFO DPL-0035]  g_port\[2\].u_request_queue/g_payload\[1\].u_payload/g_slice\[0\].u_gate/u_icg
    [ERROR DPL-0036] Detailed placement failed.

The ICGx8DC of g_payload[0] is as wide as the ICGx5p33DC it replaces (2.59 um); the ICGx5p33DC of g_payload[1]
replaces an ICGx5 of 1.19 um. The stage pads every new cell by a site on each side and keeps the moving cells out of
436 blockages (two sites beside each M5 strap and 5 um round every macro) while every other cell is locked. The three
SRAM clock-end buffers legalized.

A trial (2d9aa7a, since reverted) left the placed cells within 5 um of every cell that grew free to move, 382 of
them. Legalization failed again, now on three gates of the same queue, one of them g_payload[3]'s gate, an ICGx5p33DC
since the tree stage that was not resized and only freed.

Cause. The M5 straps stand 2.7 um apart, and the strap blockage covers each VSS/VDD pair from two sites left of the
one to two sites right of the other, 0.53 um; 2.17 um of row is left between blockages. A DC gate is 2.59 um wide, so
a DC gate that the stage lets move has no legal site anywhere in the block; the tree stage, which has no such
blockage, had placed every one of them across a strap. Placing the two resized gates alone on 7_2_eco.odb, every other
cell locked, failed with the strap blockages (DPL-0036) and passed without them (an OpenROAD session on the cached
database, not a flow stage). With the placed cells within 5 um of the widened g_payload[1] gate free and no strap
blockage, the gate kept its site and its neighbours moved at most 1.1 um.

Legalization now runs in two passes (79fd2ac). The first places new and moved cells with the blockages, as before; a
resized cell that is no wider than before (the Vt twins, g_payload[0]'s gate) is locked where it stands, and one that
grew stands in its old master. The second gives each cell that grew its new master and places it with the placed cells
within 5 um of it, in its row and the rows beside it, free, without the strap blockages; their nets are routed again.

The stage rerun at 79fd2ac in the same cache (the channel's ECO stage ran again on its changed script and its
database came out the same, so nothing after it ran): the first pass placed the 65 new cells (max displacement
27.0 um), the second placed the 4 cells that grew and 383 beside them (max displacement 1.1 um), 116 routed nets were
routed again, and detailed routing ended with 0 violations in 1,432 s, at a peak of about 31 GB.

The rest of the run at 79fd2ac
-----------------------------

The shift hold ECO took 6 cells to slower twins (worst hold 2.2 ps at FF) and kept every wire. GDS, views and the
top's sign-off followed (``signoff run signoff/vmb_top.toml --record``, 43 minutes)::

    SIGNOFF FAIL vmb_top (not signed off): 23 passed; failed: clocks; open: bench, coverage, mutants, gatesim,
    levels; not applicable: frozen, antenna, rebuilt, faults, record
    fail slew/func/TT: 63.536 ps (at most 60), g_port[2].u_request_queue/g_payload[0].u_payload/_170_/CLK;
    4 of 12137 pins over

bench, coverage, mutants and gatesim are the locked bench's rows in signoff/pending; levels is open because the
channel is. Every other check passed: setup +1.9 ps at SS, hold +2.2 ps, power 150.03 mW (own logic 30.04 mW), die
52,852 um2, 68,170 synthesized cells, 694,730 um of wire, 11 exceptions (runs/signoff.csv as that run wrote it). The
channel's sign-off in the same run: SIGNOFF OPEN, 23 passed, setup +28.9 ps, hold +4.2 ps, 3.12 mW, as before.

Cause of the clock slew. The failing flop is one of the 19 on the storage gate that the clock-size stage took from
ICGx5p33DC to ICGx8DC, reading 57.2 ps on the routed wires. OpenSTA on the final database at TT, with sign-off's
parasitics or with the flow's extraction of the ECO's database alike, reads 26.3 ps at the gate's GCLK pin and 63.5
ps at the far flop (15 um off) with the ICGx8DC, and 69.7 ps with the ICGx5p33DC put back in the same session: the
size still helps, but the net's new wires are worse. The ECO had routed the net again because its signature compared
cell footprints by name; the two DC masters have one abstract (their LEF macros differ only in name), so the wires
were valid as they stood. The second legalization pass had also freed cells on clock nets beside the widened gate.

Since e71c56f a net's signature compares each cell's abstract (size, and pin and obstruction shapes on the routing
and cut layers; the Vt twins stay equal, all 424 pairs), so a size of the same abstract keeps its wires, and the
second pass frees no resized cell and no cell with a pin on a clock net. A trial on 7_2_eco.odb with only such cells
free (90 of them) placed the widened g_payload[1] gate where it stood, with neighbours moved at most 1.1 um.

The run at e71c56f
------------------

Same cache, ``make flow-top-backend`` at e71c56f. The channel's ECO stage ran again on its changed script and wrote
the same database, so nothing after it ran. The top's functional hold ECO: the clock sizes as before, 65 new cells,
4 cells grew and were placed with 371 unclocked cells beside them, 114 routed nets routed again, 81,386 kept; detailed
routing went 413, 12, 0 violations in 1,240 s. On its extraction at TT the sized storage gate's far flop reads 59.2 ps
(it had read 63.5 with its net routed again), and no register clock pin of the top is over 59.3 ps. The shift hold
ECO took 8 cells to slower twins (worst hold 1.3 ps at FF), no buffer, every wire kept.

The top's sign-off on these outputs (``signoff run signoff/vmb_top.toml --record``, 61 minutes beside another run)::

    SIGNOFF OPEN vmb_top (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels;
    not applicable: frozen, antenna, rebuilt, faults, record

No check failed. The open ones are the locked bench's rows of signoff/pending and levels, which is open because the
channel is open on the same rows. Figures: setup +1.9 ps at SS, hold +1.3 ps, 150.03 mW (own logic 30.04 mW), die
52,852 um2, cell area 10,605 um2, 694,730 um of wire, 68,170 synthesized cells, 11 exceptions over 4,132 endpoints
(runs/signoff.csv). The channel's rows there are its sign-off at 79fd2ac (the channel is the same at e71c56f).

The own scripts (``make -k -j4 own-signoff`` on these outputs) passed but for the top's clock report at SS: reset
simulations of the RTL and the final netlists, scan flush of the channel's 4 and the top's 24 chains, the channel's
clock reports and the top's at FF, flat timing in both modes at SS and FF (every path met), utilization 56.4% (top)
and 61.7% (channel), SLVT share 8.5% of 78,030 cells (top) and 0.0% (channel), and the crossing registers (worst
pair 37.3 ps at SS and 31.7 ps at FF, every one within 100 ps, from ``make handoff``). The failures::

    clock_report vmb_top SS: vmb_top core insertion delay 357.8 ps against at most 350: FAIL
    clock_report flat SS: vmb_top core insertion delay 357.8 ps against at most 350: FAIL

The core registers of the top arrive at 296.8 to 357.8 ps at SS (skew 61.1 ps against 80); run record 20's layout had
296.0 to 342.7. Nearly all of the latest are storage flops of the request queues of ports 0 and 2 and leaf buffers
beside them, below two level-6 tree buffers (clkbuf_6_0__f and clkbuf_6_36__f, BUFx16f) that each drive about 13
loads, most of them storage gates; on the routed wires clkbuf_6_36__f drives 45 fF, the gates' clock pins see about
100 ps of slew, and an ICGx5 gate adds 65 ps. The flow's own clock reports read 342.1 ps at most at the tree stage on
the placement's estimate and 359.9 at global route, so the excess is there from the tree on and does not come from
the ECOs. The 60 ps leaf limit and the DC gates in the tree's ladder, new since run record 20, are the likely cause.
Mending it means building the tree again (the tree stage onwards, about three hours at the top); it is not mended in
this run. One trial points the way: the top's tree stage alone, run again by hand on the same placement (5_1_scan.odb
of this run) with cts_top.tcl's leaf limit at 68 ps and the ladder without the DC gates, two lines changed and 4
threads, read 256.7 to 329.8 ps in its clock report (gated registers at most 329.0), against 250.2 to 342.1 (339.0)
with 60 ps and the DC gates. The tree stage's report came 15.7 ps under the own clock report of the routed top in
this run; the same offset, an estimate and not a run, would put the routed tree near 345 ps. The 68 ps limit brings
back leaf slews over sign-off's 60 ps at TT (run record 20: one gate at 63.1 ps), which the clock-size stage and the
functional hold ECO would then have to mend on the routed top. The same change was then taken through the hold, tree
and global-route stages in the second run's cache (``make`` at 12 threads, the change not committed): 529 functional
hold buffers (583 at 60 ps), no overflow, setup -66.1 ps after repair (-70.2 at 60 ps, on the same signature to
replay-control path), and the global-route stage's clock report read 295.4 to 350.6 ps (gated at most 348.8)
against 291.3 to 359.9 at 60 ps. At 60 ps the own report on the routed top came 2.1 ps under that stage's figure, so
68 ps would leave the routed top at about 348 ps, within 350 by little; this estimate has not been routed.

A second whole run
------------------

``make signoff`` on a clean checkout of 79fd2ac with an empty cache (started at 23:35 on the same 15 cores, beside the
run above), brought to e71c56f by a pull before its top reached the functional hold ECO; the channel's ECO stage had
run at 79fd2ac, whose script gives the same channel database. Every ECO count of the top equalled the run above (65
new cells, 371 freed, 114 nets routed again, 413, 12 and 0 violations; 8 swaps in shift mode), and its top's
8_final.odb, vmb_top.gds and runs/signoff.csv came out byte for byte the same. Sign-off gave the same verdicts:
SIGNOFF OPEN at the channel (23 passed) and at the top (24 passed), no check failed. The channel had its GDS after 28
minutes, the top its GDS after 3 hours 30 minutes (two detailed routes held back for each other's memory for about 40
minutes), and the top's sign-off took 60 minutes.

Not yet run
-----------

`signoff run --release` has not run on the repaired design: it cannot pass while the locked bench's rows are open.
The ECO's failing cases (``make flow-eco-cases``) have not run on 79fd2ac's and e71c56f's ECO.
