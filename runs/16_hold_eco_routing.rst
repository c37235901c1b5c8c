Revision 1.1: channel hold, ECO routing of changed nets, and the first routed top
==================================================================================

Run record 15 left the channel one hold miss short of sign-off and the top unrouted. This record closes the
channel's miss, cuts the routed-database ECO's routing from a whole detailed route to the changed nets, and routes the
top of the frozen RTL (269e8e9) for the first time. None of these runs is the release run: the channel and the top were
built stage by stage in one cache while the flow changed, as each section says.

Channel hold at FF
------------------

The miss was -0.215 ps at FF, in both modes, on the scan hop from the phy_clk register u_clock_gen/_17_ to the scan
input of u_clock_gen/_20_. The tree clocks the phy_clk register straight from the pin (45.9 ps) and the divider's
other flops behind the three delay buffers that align the core registers (94.8 ps). Placement's estimate had the hop
at +10.9 ps before repair, so the 8 ps repair margin left it alone, and the extracted wires read 11 ps less: the
register's clock-to-output is 49.3 ps extracted against 55.2 estimated, and the wire 4.6 ps against 8.8.

We tried three fixes, each from the same tree (6_1_tree.odb of d99c40e's channel):

============================================ =============== ============================================================
Trial                                        Hold buffers    Result
============================================ =============== ============================================================
Routed-database ECO at FF (7_3_repair)        25              routed again in 43 minutes, hold +5.1 ps, sign-off passes
Repair margin 12 ps instead of 8 at           2,308 + 1,026   against 1,012 + 923 at 8 ps; not kept
placement (functional, shift)
Hold repair at FF on global-route parasitics  4               the hop read +7.6 ps, so the repair could not see it; not
                                                              kept
20 ps of hold uncertainty on the clock pin    1,013 + 923     the hop is buffered at placement; routed, the worst hold at
of the phy_clk register's scan successor                      FF is +1.6 ps (a TX entry's scan hop), and the ECO keeps
                                                              the wires
============================================ =============== ============================================================

The flow now has both: the ECO stage for the channel (d99c40e) and the successor's margin in the hold stages
(d94f123, hold.tcl, forward_hold_margin). The uncertainty replaces the constraints' 8 ps, so 20 ps gives 12 ps more.

The channel in this cache was built with d99c40e, before the margin, so its layout carries the ECO's 25 buffers.
`signoff run signoff/vmb_channel.toml` on it passed 27 checks and failed only record, whose figures were still
release 1.0's; the run with --record then passed (runs/signoff.csv):

========================== =============== ===============
Figure                     Release 1.0     This layout
========================== =============== ===============
power_mw                   4.82            3.13
clock_power_mw             1.44            0.60
sequential_power_mw        1.93            1.11
combinational_power_mw     1.45            1.42
synth_cells                14,008          11,987
placed_cells               15,418          15,162
cell_area_um2              2,244.2         2,168.6
die_area_um2               3,592.8         3,338.5
setup slack, func SS       +18.1 ps        +28.8 ps
hold slack, FF             +4.8 ps         +5.1 ps
========================== =============== ===============

    SIGNOFF PASS vmb_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The power goal (at most 3.9 mW) and the die-area goal pass. The next whole run builds the channel with the margin
instead, so its figures will differ from these.

ECO routing of the changed nets
-------------------------------

The ECO stage added 25 buffers and then spent 38 minutes in detailed routing, as long as the channel's first route.
Counting the nets with wires after each step of the stage showed the cause: 15,477 before the repair, 15,452 after
it (the resizer takes the wires off the nets that it cuts), and none after `global_route -end_incremental`, which
destroys every wire. The router then routed the whole block from its guides.

eco_repair.tcl now detaches the remaining wires across the incremental global route and attaches them again after it,
and runs the router one step at a time (`detailed_route -single_step_dr`, then `drt::step_dr`). The first step routes
only the nets without wires and keeps every other wire. The later steps rip up only the nets at a violation, until none
is left or FLOW_ROUTE_ITERATIONS steps have run. On the channel with the same 25 buffers:

============================================ ======================= =======================
Figure                                       Whole detailed route    Changed nets only
============================================ ======================= =======================
stage time                                   42:55                   13:43
routing time                                 37:53                   7:12
router's violations at the end               0                       0
nets without wires, antenna violations       0, 0                    0, 0
nets whose wires are unchanged               8,143 of 15,477         15,430 of 15,477
hold at FF on a new extraction               +5.1 ps                 +5.0 ps
============================================ ======================= =======================

Nets with wires were counted on the database, and a geometric check joined each net's wires, vias and pin shapes and
found every net in one piece (it reported 50 opens on the unrouted input and one on a net with a pin moved away). The
first step still visits every tile, and it moves a few segments of six clock root nets with a non-default rule, which
it was not asked to touch. `-single_step_dr` is not in the command's help, and the meaning of the step arguments and
rip-up modes was read from the command's behaviour on this OpenROAD build only, so a new build of the tool can change
them.

The ECO's failing cases (`make flow-eco-cases`, on this cache's routed channel) still fail with the new routing::

    case eco_route_short: fails as expected: routing violations
    case eco_route_open: fails as expected: signal nets without wires

The supply plate leaves 322 violations that every later step works on again, so that case ran 87 minutes for its six
steps. In the other case the net whose wires and guides were taken away stays without wires (net1144), while the
router's steps end with 0 violations.

The top
-------

The frozen RTL's top was built in this cache on the channel above (its final views), with the flow of d94f123 at 8
threads, from 12:43. The channel insertion constant was 163 ps, and the SRAM and channel feeds' end buffers could
take BUFx4 to BUFx24.

======================== ========== ============================================================================
Stage                    Ended      Result
======================== ========== ============================================================================
placement                13:06      74,170 cells, 10,145.5 um2 of cells, 67.1% of the free core
tree                     13:28      registers 321.8 ps mean at SS on the estimate, held back by no buffer; setup
                                    +9.1 ps
hold, functional (FF)    13:30      3,192 hold buffers, worst hold +7.8 ps (release 1.0: 976)
hold, shift (FF)         13:32      20 hold buffers, worst hold +8.0 ps
global route             13:58      no overflow, usage 25% (M2 33.5%, M4 33.2%); setup -77.6 ps before repair,
                                    -36.1 ps after it
detailed route           16:41      38,857, 10,669, 9,516, 643, 30, 7, 3, 3 and 0 violations after its
                                    iterations; 163 minutes
setup swaps (SS)         16:45      3,333 and 51 cells to SLVT, 6,900 cells on SLVT in all; setup +10.9 ps;
                                    two pins of one net still over the slew limit (418 ps against 320)
hold ECO, func (FF)      running    -10.3 ps on the extraction; 12 swaps took it to -7.5 ps, then 44 hold
                                    buffers (435 new cells in all); 5,576 nets to route, 76,078 kept; the first
                                    routing step took about 14 minutes and left 2,507 violations, and the
                                    second was still running 10 minutes later when this record was written
======================== ========== ============================================================================

Of the 5,576 nets that the ECO routed again, 5,136 were flagged because a pin had no preferred access point: every
one of them a pin of a channel or of an SRAM (278 in each bank pair, 728 in each channel). Macro pins carry no
preferred access point in the database, so the stage routes those nets again every time. Leaving macro pins out of
that check would cut the ECO's routing at the top to a few hundred nets. Release 1.0's ECO stages routed 5,190 and
5,149 nets again for the same reason.

The feeds at the tree stage, at SS on placement's estimate (6_1_tree_macros.txt):

======================= ========== ========== =========================================================
Feed                    Pins (ps)  Target     Against the target
======================= ========== ========== =========================================================
channels 0 to 3         162.9 to   158.8      4.1 to 12.7 ps late (outer channels 0 and 3 latest)
                        171.5
SRAM pairs 0 to 7       255.8 to   258.4 to   -2.6 to +3.2 ps
                        268.8      266.4
======================= ========== ========== =========================================================

Three findings bear on the next run:

- Hold buffers tripled at the top, and they are scan buffers: of the 3,211 hold cells in 6_cts.odb, 3,130 end at a
  flop's scan input and none at a D pin (counted by following each hold cell to its loads). The gated registers hang
  on 430 gates, and the chains, stitched by location, hop between gated slices and ungated flops whose clocks differ
  by up to about 30 ps. A stitch that orders each chain by clock arrival as well as by place would save most of them.
  In the channel 595 of its 2,221 hold cells end at a scan input.
- Setup at global route misses by 36.1 ps on paths from the port 3 request queue's gated payload, through the request
  crossbar, to bank pair 7's gated T4 fields. The launch is among the latest registers (356.4 ps with the derate)
  and the capture among the earliest gated ones (299.7 ps), and the path crosses most of the die's width. The routed
  database's setup swaps (7_2_eco) take such paths to SLVT cells, and in release 1.0 routing itself gained 20 to
  45 ps over global route.
- Detailed routing took 163 minutes, against release 1.0's 69: the first two iterations took 39 and 42 minutes beside
  other runs, and the third about 30 alone. Global routing shows no congestion. The violations at the fifth
  iteration lay in the response crossbar (x 215 to 237 um, y 95 to 104 um), M3 spacing to the supply straps and M2
  end-of-line rules. The next run gives the top 12 threads and the channel 8 (30b275b).
- The routed database meets setup at SS after the swaps (+10.9 ps), so routing gained what global route had missed.
  One net, from a BUFx3 at the response crossbar (x 237 um) to port 0's response queue (x 53 um), 184 um long, stays
  at 418 ps of slew at SS against 320 after its driver went to SLVT. It left the global route stage at 364 ps, after
  the stage's setup repair, which also removes buffers (six here), so that stage now repairs slew again after its
  setup repair (218547f, run on the channel's global route only).

Not done
--------

- The top's functional hold ECO was still routing when this record was written, so its shift ECO, sign-off, own
  scripts, hand-off and the goals at the top are not judged yet. The next whole run (`make signoff` from a clean checkout with
  an empty cache) builds both levels with the committed flow, the channel with the successor's margin and both levels
  at their new thread counts, so none of this cache's databases carries over.
- The ECO's new routing has run whole on the channel only.
- The SRAM leads at FF and the channel pins' lateness stand as at the tree stage above; no clock report of a routed
  1.1 top exists yet.
- The top's scan hold buffers (3,130) are not yet reduced by a stitch that follows clock arrival.
- The ECO's access-point check still flags every macro pin (above).
