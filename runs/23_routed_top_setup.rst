Routed top: setup on the routed database, the hold ECO's stalled spot, placement density
========================================================================================

These runs continue run record 22 in its cache, on the routed top of 2133aca (RTL of cad0d67), whose flow is that of
this record's commit apart from the changes named below. After the Vt swaps it read -33.6 ps at SS with 106 endpoints
failing.

What fails
----------

Every failing endpoint after the swaps starts at a next SRAM's read data (STA at SS on the extracted wires)::

    count  worst   from -> to
       48  -33.6   g_bank[*].u_bank_pair/u_next/u_ram -> g_bank[*].u_bank_pair/u_current/u_ram
       56  -33.3   g_bank[*].u_bank_pair/u_next/u_ram -> g_bank[*].u_bank_pair/u_next/u_ram
        2   -8.8   g_bank[*].u_bank_pair/u_next/u_ram -> g_bank[*].u_bank_pair registers

Bank pair 3 holds every path under -1 ps, and bank pair 2 reads -0.7 ps. The paths out of the current SRAMs keep 380
to 425 ps, and the crossbar paths of run record 22's global route no longer fail. On the worst path three wires take
most of the time, because bank pair 3's stamp class stands about 106 um west of its SRAMs:

========================================================== ================== ================== ========
Net                                                        Driver at (um)     Far load at (um)   Delay
========================================================== ================== ================== ========
next_read_data[57], SRAM pin to the class's first buffer   (147.2, 141.8)     (41.1, 101.7)      95.9 ps
class output buffer to the select inverter                 (62.5, 100.6)      (145.7, 100.8)     55.0 ps
word select (OAI21x1) to wd_in[3], 167.7 ps of slew        (147.5, 91.1)      (147.2, 138.3)     68.8 ps
========================================================== ================== ================== ========

Launch and capture are the same SRAM's clock on 56 of the paths, so no clock skew can help them.

Setup repair on the routed database (taken out)
-----------------------------------------------

A stage between the swaps and the functional hold ECO was tried: the hold ECO's script run at SS in functional mode,
with repair_timing -setup to a 10 ps margin in place of the hold repair, and its legalization and incremental routing
as they are. With buffering allowed the resizer stopped at once on RSZ-0074 (no tree from the global routes for a
net that the routed database keeps), and without the incremental global route it crashed (signal 11). With
-skip_buffering it resized 115 cells and cloned 4, and read -27.1 ps in its own view. Legalization moved 21 grown
cells and 1,110 cells beside them, 507 nets were routed again (523, 4 and 0 violations, 618 s), and extracted again at
SS the top read -66.5 ps. The select inverter of the table above went from INVx4 to INVx5 and from 55.0 to 76.1 ps.
The stage was taken out. These paths need shorter wires, which only the placement can give.

The functional hold ECO's stalled spot
--------------------------------------

The functional hold ECO (48 new cells, 58 nets routed again) left 10 violations after its second routing step and
still 10 after its fortieth (2,373 s), and then failed. All ten lie within 1.5 um of (231.0, 99.2), on M2 to M4 and
V3, among the nets of a new hold buffer, of the response crossbar and of two bank_response bits, beside a ground via
stack (5 shorts, 3 end-of-line keep-outs, a metal spacing and a cut spacing). Run record 22's resumed stage had
stopped at the same count. Two changes followed:

- flow/eco_route.tcl ends its repair steps after ten in a row without a change.
- flow/eco_repair.tcl then sends every signal net named in the router's report back to the router once, with wires
  removed, beside the changed nets, and routes again in a fresh session.

In the same cache, the stage's first route stopped at 10 violations after 12 steps (821 s). Its nets returned once
(five were found; the two bank_response bits and rsp_destination[35] were missed, because the report's escaped names
had been read as a Tcl list, since mended), and the second route went from 297 violations to 28, 2 and then 1, a metal
spacing between u_response_crossbar/_1735_ and the ground via stack, where it stopped. The stage now returns the named
nets up to three times. That version was not run to its end on this top: it was stopped in its first route to free
the memory for the runs below. ``make flow-eco-cases`` at 4f93857 passed, both cases failing as they must (routing
violations, and signal nets without wires).

Placement density and regions
-----------------------------

The stamp classes and their squashed-stamp registers are a cluster with few nets to the rest, and at a target density
of 0.70, about the core's utilization, global placement must spread every cell evenly over the core. The clusters then
fill the free core west and east of the channel row. Six global placements of the top were made from run record 22's
floorplan, each legalized and routed globally without timing repair (a scratch copy of the placement script, 2 or 3
threads, outside the repository). Slack is at SS on the global routes, before any repair, for the paths into SRAM
write data, through the local queue and from the replay control:

============================== =========== ============= ============= =============== ==================
Placement                      HPWL (um)   To SRAM data  Through the   From the        Bank pair 3 class
                                                         local queue   replay control  (median x, um)
============================== =========== ============= ============= =============== ==================
density 0.70 (the flow)        566,917     -289.5        -229.5        -296.3          38.2
classes and registers held     683,645     -225.8        -351.0        -366.4          144.8
(c47745e's regions)
classes held, 18 um regions    699,383     -245.0        -459.9        -464.7          146.4
density 0.80                   531,329     -258.2        -202.6        -280.3          48.0
density 0.90                   509,052     -155.6        -184.7        -277.3          69.1
classes held, 18 um regions,   698,456     -362.1        -564.8        -485.3          144.5
replay control and local port
held at the centre
============================== =========== ============= ============= =============== ==================

Holding the classes below their SRAMs lengthens the wire by a fifth, because the replay control (median x 196 um) and
the local port's registers are pushed out to the free core in their place (replay control at x 44 to 49 um). A density
of 0.90 shortens the wire by a tenth and brings every class 30 to 40 um nearer its SRAMs, though not below them. On the
placement's own estimate, before repair, the same density 0.90 read -327.3 ps (against -294.5 ps at 0.70), worst
inside the bank pairs, and 712 paths from the bank pairs to the channels' response queues fell to -312.0 ps (3 at
-109.6 ps at 0.70). Densities of 0.80 and 0.90 were then taken through the placement, tree and global-route stages (a worktree of
0f1a41c with that one setting changed, each in a cache of its own started from run record 22's synthesis inputs, 6
threads each):

================== ================== ================== ================== ======================================
Density            Placement          Tree stage         Global route       Worst at global route
================== ================== ================== ================== ======================================
0.70 (2133aca)     -50.5 ps, 1,148    -28.7 ps, 304      -31.9 ps           request crossbar to port 3's request
                                                                            queue
0.80               -17.8 ps, 15       -6.5 ps, 6         -61.2 ps           bank pair 5 to port 0's response queue
0.90               -1.3 ps, 6         +5.0 ps, 0         -62.0 ps           bank pair 0 to port 0's response queue
================== ================== ================== ================== ======================================

At 0.90 the global route of the stage's database, made again in a session of its own, read -54.1 ps with 223
endpoints of the bank pairs' T4 failing at up to -45.2 ps: the classes of bank pairs 2 to 5 still stood 60 to 90 um
from their SRAMs, beside the local queue (9,387 cells), the crossbars and the local port under the middle of the SRAM
row. Both repairs of the global-route stage had met their own targets (+4.4 and +5.0 ps), and the legalization and
incremental route after them lost 67 ps. The densities were not kept.

Setup repair after the legalization at global route
---------------------------------------------------

On the global-route databases of 2133aca (density 0.70) and of the 0.90 trial, routed globally again in a session of
their own, the repair, the legalization and the incremental route were run twice more (a scratch script):

================== ============ ============================ ============================
Database           Start        Second round, repair / after Third round, repair / after
================== ============ ============================ ============================
2133aca, 0.70      -31.5 ps     -6.9 / -7.2 ps               +4.2 / +3.9 ps (TNS 0)
density 0.90       -54.1 ps     +5.0 / -4.4 ps               +1.5 / -19.4 ps
================== ============ ============================ ============================

The rounds were then put into flow/global_route.tcl (at the top, while setup missed after the legalization) and the
top of 2133aca was taken again from its tree stage in the same cache. The stage read -31.9, -13.4 and then -8.9 ps
after its three legalizations, with no overflow. Detailed routing ended with 0 violations and 746,905 um of wire, and
on the extracted wires at SS:

============================ ========================== ==========================
Global route                 Routed, extracted          After the Vt swaps
============================ ========================== ==========================
one round (2133aca)          -43.6 ps, 546, -6,484.9    -33.6 ps, 106, -1,119.5
three rounds                 -37.8 ps, 490, -4,875.8    -35.7 ps, 103, -1,059.6
============================ ========================== ==========================

(worst slack, endpoints failing, total negative slack). The worst path is the same T4 path of bank pair 3 with the
same three wires (97.5, 80.8 and 58.8 ps), so the rounds gain nothing that the swaps do not, and they were taken out
again. A scratch session that routed the three-round database globally afresh read -57.4 ps, and three more rounds
with a 20 ps margin stopped at -10.4 ps in the repair's own view. On these paths the global route's estimate is
neither stable nor close to the extraction.

Where this leaves the top
-------------------------

Bank pair 3's T4 paths miss by up to 35 ps (bank pair 2 by 0.7 ps, bank pairs 4 and 5 keep 5 to 20 ps), because the
stamp classes of bank pairs 2 to 5 are placed 90 to 110 um from their SRAMs, and nothing after placement shortens
those wires. Holding the classes below their SRAMs works for T4 but
pushes the replay control and the local port's registers, which the plan puts at the centre and at the band's north
edge under the middle of the SRAM row, out to the free core. A last global placement held all three where the plan's
floorplan puts them (the replay control in 35 x 14 um at the centre, the local port in 23 x 14 um between the classes
of bank pairs 3 and 4 at the band's north edge): the local queue then moved west (median x 80 um against 115), the
wire grew by a fifth again, and the paths through the local queue read -564.8 ps before repair (last row of the table
above).
Regions of this kind were not taken further. What remains is a floorplan with room for each bank pair's class below
its SRAMs beside the local queue, or fewer levels between the SRAM read data and the write data in T4, which changes
the RTL and needs the plan's review.

The three-round top went on through the functional hold ECO (52 new cells, 62 nets routed again, 11 violations and
then none in three steps, worst hold +2.2 ps at FF in the repair's own view), which did not stall there, so the nets' return
was not exercised on it.

Not run
-------

- The functional hold ECO with three returns of the stalled nets, to its end, on the top of 2133aca's flow.
- The shift-mode hold ECO, the GDS, the views and the top's sign-off on any routed top of the squashed stamps.
- Detailed routing of the 0.80 and 0.90 placements.
