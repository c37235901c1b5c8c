Revision 1.1: clock gating of held storage, RTL freeze and first layouts
=======================================================================

Release 1.0 clocks every flop at every edge. Its sign-off run (run record 14, report.json of each level) gives:

============================================== ========== ============
Figure (mW)                                    vmb_top    vmb_channel
============================================== ========== ============
power_mw                                       171.9      4.82
macro_power_mw (channels from their own runs,  126.7      0
SRAMs at the view's clock energy plus 3.5 mW)
own logic (power_mw - macro_power_mw)          45.1       4.82
clock_power_mw                                 14.3       1.44
sequential_power_mw                            17.6       1.93
combinational_power_mw                         13.3       1.45
leakage_power_mw (TT)                          2.2        0.01
============================================== ========== ============

The clock tree and the flops are 71% of the top's own logic power and 70% of a channel's. Most of those flops are
queue entries and pipeline fields that load once and then hold for many cycles, through a recirculating mux. This is
the reason for reopening the RTL. Revision 1.1 gates that storage, removes the muxes and shrinks both outlines to the
targets' utilization. This record covers the RTL freeze (269e8e9) and the layouts made from it in this session.

Choice of groups
----------------

`make register-activity` traced release 1.0's workload run (doc/register_activity.rst). Queue entries load on 4 to 13%
of their clock's edges and the bank pairs' T4 fields on 41%. The local port's registers load on 92 to 100% of core edges,
so they stay ungated. The specification's clock-gating section lists every gated group, its enable and the enables'
timing budget.

Crossing registers (case G2)
----------------------------

We listed the registers of paths between ratios in release 1.0 with the project's clock report (scripts/clock_report.tcl,
flat, SS) on ec3a483's synthesized netlists, which have the same registers and paths as the routed ones. The crossing
registers, per channel and per channel port, were:

============================================= ============ ===========================================
Unit, per channel or per channel port         Registers    Among them
============================================= ============ ===========================================
u_rx_queue (half)                             940          every RX queue entry, pointers
u_tx_queue (half)                             960          every TX queue entry, the input register
u_request_port, u_framer, u_deframer,         141          request port register, flit state
u_config_extract, u_link_control (half)
u_rx_gearbox, u_tx_gearbox (quarter, and the  640          PHY word registers, first flit
first flit on half), u_link_control (quarter)
u_clock_gen, u_link_control, u_link_reset_    3            divider, link state
sync (core)
top: g_port[k].u_response_queue (core)        595          every entry of the channel response queue
top: g_port[k].u_port_register (core)         133          request capture, squash and config registers
============================================= ============ ===========================================

So in release 1.0 every entry of the channel queues and of the top's four channel response queues was a crossing
register. No request-queue payload, local response queue entry or bank-pair register was. Revision 1.1 therefore moves
each of those crossings onto one new ungated register: a staging register in front of the RX entries, and a read-ahead
head register behind the TX entries and behind each channel response queue. The gated entries then sit on paths
inside one ratio only. Each changed queue is proved equal to its release 1.0 module at the ports by k-induction
(`make proof-channel-queues`, `make proof-top-queues`).

First synthesis and outlines
----------------------------

Synthesis of the frozen RTL (`make flow-synth`), against release 1.0's synthesis of ec3a483:

============================== =============== =============== =============== ===============
Figure                         vmb_channel 1.0 vmb_channel 1.1 vmb_top 1.0     vmb_top 1.1
============================== =============== =============== =============== ===============
cells                          14,008          11,987          75,680          66,595
cell area, own logic (um2)     1,872.3         1,700.4         8,897.2         8,137.2
flops                          2,710           2,865           11,727          12,043
flops behind a storage gate    0               1,800           0               7,140
storage gates (ICG)            0               103             0               430
scan netlist cell area (um2)   2,070 (62.0%)   1,909.2         -               9,243.4
outline (um)                   59.94 x 59.94   57.78 x 57.78   331.776 x       331.776 x
                                                               166.860         159.300
die area (um2)                 3,593           3,338.5         55,360          52,852
utilization at the floorplan   62.0%           61.7%           55.8%           56.0%
============================== =============== =============== =============== ===============

The top's own logic lost 8.5% of its cell area and the channel 9.2%, about what the plan expected. The flop count
rose by the staging and head registers (84 and 73 in each channel, 74 in each channel response queue) and the
response queues' noted-entry counters. The channel stays square with its PHY pins on the south edge. The top keeps
its width, which the SRAM row sets, and loses 7.56 um of height, with the PHY band, the channel row in lane order, the
SRAM row on the north edge and the local port in the middle of it as before. Both outlines are goals in the levels'
configurations, beside the locked ceilings of release 1.0.

Verification of the RTL
-----------------------

- The locked bench's nine runs pass on the frozen RTL, the workload at 3.000 accesses per cycle.
- `signoff run signoff/vmb_top.toml --only lock,design,bench,coverage,mutants` and the channel's design, bench,
  coverage and mutants pass. Among the top's drawn mutants, a TX entry's gate latch stuck at 0 (stuck shut) and a
  gated flop's bit stuck at 1 are caught by the link run. The survivors are top 11 and top 91, as in release 1.0, and
  top 108 (verification plan).
- The four-state reset simulation of the RTL passes.

Channel layout and sign-off
---------------------------

`make flow-channel-backend` on the frozen RTL with the flow of the working tree after 5c92d87 (the clock-tree
changes described below), 4 threads. At global route the half-rate tree reaches 1,800 gated and 533 ungated flops at
181.1 to 197.9 ps (spread 16.8 ps) and the quarter-rate tree 524 flops at 182.9 to 195.6 ps. Setup at global route
was +5.4 ps at SS, and detailed routing ended with 0 violations after four iterations.

`signoff run signoff/vmb_channel.toml` on that layout, without --record (the flow was not committed):

    SIGNOFF FAIL vmb_channel (not signed off): 26 passed; failed: slack, record

========================== =============== ===============
Figure                     Release 1.0     Revision 1.1
========================== =============== ===============
power_mw                   4.82            3.13
clock_power_mw             1.44            0.60
sequential_power_mw        1.93            1.11
combinational_power_mw     1.45            1.42
leakage_power_mw (TT)      0.01            0.01
synth_cells                14,008          11,987
placed_cells               15,418          15,137
cell_area_um2              2,244.2         2,166.7
die_area_um2               3,592.8         3,338.5
setup slack, func SS       +18.1 ps        +27.7 ps
hold slack, FF             +4.8 ps         -0.2 ps
IR drop                    -               0.08%
========================== =============== ===============

The power goal (at most 3.9 mW) and both die-area goals pass. The slack check fails on one path, hold at FF in both
modes by 0.215 ps, from u_clock_gen/_17_/QN to the scan input of u_clock_gen/_20_: a scan-chain hop from the register
of phy_clk, which the tree stage clocks straight from the pin at 45.9 ps, to a divider flop behind the three delay
buffers that align the core registers, at 94.8 ps. The hold repair met the path on the placement estimate with its
8 ps margin, and the extracted wires took the rest. The channel has no routed-database hold ECO, as the top has, so this is the first item to close. record
fails only because the recorded figures are release 1.0's.

Top placement and tree
----------------------

The top of the frozen RTL was placed and its tree built in a scratch build, with the channel's placed views and the
working copy of the flow from which cd14099 was committed; nothing of it was routed in this session. The floorplan
reads 56.0% (9,243.4 um2 of cells beside 11,235.8 um2 of SRAM), and placement 73,995 cells in 10,125.6 um2. After the
tree stage, on the placement estimate at SS:

- the 7,140 gated registers arrive at 296.9 to 322.9 ps, the other registers within the same window, the worst setup
  slack on clk_core is +8.8 ps;
- each channel's clk_core pin arrives 8.1 ps early to 2.2 ps late against its target of 177.3 ps, and each SRAM
  pair's feed within 2.1 ps of its target, which the stage sets inside the 40 to 60 ps lead on its bank's registers.

These are the tree stage's own figures at SS. The same stage's clock report, in a later build of the same scratch
flow, gave the registers 306.9 to 336.7 ps at SS (skew 29.8 ps) and 181.7 to 205.5 ps at FF (skew 23.9 ps), and two
items still short:

- The SRAM leads are 56.3 to 59.2 ps at SS but 37.0 to 41.2 ps at FF, five pairs up to 3 ps under 40. A lead is the
  difference of two paths that both shrink by about 40% from SS to FF, so it loses 17 to 24 ps, and the feeds need
  less wire, or a target set from an FF measurement, to meet both corners.
- The channel's insertion from its clk_core pin rose with the gates from 141.0 to 158.5 ps at a sharp edge (162.6 ps
  at SS at a 15 ps edge), while cts_top.tcl and the clock report still take 145 ps. With 163 ps the channel pins read
  3.8 to 12.4 ps late at SS and 5.4 to 13.6 ps late at FF (release 1.0: up to 30.4 ps). The hold-back of the register
  tree still does not act, because the latest register (336.7 ps) is within 15 ps of its 340 ps guard. The constant
  is to be taken from the next whole run.

On the routed channel the shift-mode hold ECO's refusal was tried with 60 ps of extra hold uncertainty at two flops:
37 buffers went in, one was refused (ahead of a D pin with 27.7 ps of setup) and routing ended with 0 violations. With
every slack forced to 10 ps the stage refused 30 groups and stopped without writing a database, as it should. The
clock report, sign-off and flat timing of the routed top remain for the next run.
