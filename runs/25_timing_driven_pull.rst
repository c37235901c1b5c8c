Timing-driven second placement, and the losses of global routing
=================================================================

This record takes the top of run record 24 (RTL of 5339820, flow of e070089) through global routing in a cache that
began empty, changes the bank pull's second placement, and tries changes at placement and at global route. Every figure is at SS
from the flow's own stage reports at 12 threads, unless a trial names another count. The three runs share the
channel's views, built in the same cache.

The flow of e070089
-------------------

The stages repeated run record 24 and the figures read in its cache to the last digit:

============== ========================================= ==================================================
Stage          Setup                                     Note
============== ========================================= ==================================================
placement      -31.2 ps, TNS -377.8 ps, 19 failing       local port to local queue (17 paths); 90,607 cells
tree stage     -52.0 ps, TNS -702.0 ps, 16 failing       core insertion 243.7 to 315.6 ps on the estimate
hold stages    -                                         513 buffers (func), 24 (shift)
global route   -143.2 ps before repair, -94.8 ps after   hold +19.7 ps; no overflow, 972,927 um of wire
============== ========================================= ==================================================

At placement the worst path runs from the local port's T1 registers, through the wait bits that compare the T1 bank
with the four request queues' slots, to the local queue's wait fields. The local queue's cells spread from x 66 to
204 um, so the path crosses the die three times: from the local port at x 131 to a buffer at x 304, back to x 213,
and to the queue's entry logic at x 66 to 105 (856 ps of data arrival against 825 ps required).

Timing-driven second placement
------------------------------

The first global placement is timing-driven and the bank pull's second one was not, so the second placement spread
the other cells with every net weighted alike. With ``-timing_driven`` on the second placement as well (bdcd1df):

============== ========================================= ==================================================
Stage          Setup                                     Note
============== ========================================= ==================================================
placement      -1.2 ps, TNS -1.3 ps, 4 failing           89,615 cells, 12,100.1 um2, 70.8%, SLVT 2.1%;
                                                         legalized wire 600,538 um (602,756 before)
tree stage     +8.0 ps, none failing                     core insertion 239.1 to 314.9 ps on the estimate
hold stages    -                                         529 buffers (func), 36 (shift)
global route   -106.9 ps before repair, -35.3 ps after   hold +12.6 ps; no overflow, 964,014 um of wire
============== ========================================= ==================================================

The same change at 6 threads gave the same placement figures. At global route the repair's own view ended at +5.0
ps (its margin is 5 ps), and the incremental route after its legalization left -35.3 ps: a request queue of port 3
through the request crossbar to bank pair 7's T4 fields, where a BUFx16f drives 39.4 fF of wire with 8 loads and the
far gate's arc reads 176.7 ps. Core insertion at global route reads 272.8 to 346.1 ps against the tree stage's 314.9
at most.

A trial: repeaters every 100 um
-------------------------------

In the flow of e070089 the worst path before the global route's repair ran from bank pair 2 through the response
crossbar to port 0's response queue, and one net of it, a BUFx6f driving a BUFx24 about 260 um away (45 fF), took
268.5 ps on the routed layers' resistance. A bound of 100 um of wire between repeaters (``repair_design
-max_wire_length 100`` at placement, after the tree and at global route) was tried on bdcd1df's flow, in a copy of
its cache:

============== ========================================= ==================================================
Stage          Setup                                     Note
============== ========================================= ==================================================
placement      -0.0 ps, 1 failing                        90,404 cells (+789), 12,247.5 um2, SLVT 2.2%
tree stage     +9.5 ps, none failing                     528 and 36 hold buffers
global route   -125.0 ps before repair, -102.1 ps after  the repair's own view -15.8 ps
============== ========================================= ==================================================

After global routing the worst path was bank pair 6's T4 path, with an INVx1 of its T4 fields driving 21.0 fF at
337 ps of slew. The bound was not taken into the flow.

What global routing loses
-------------------------

In all three runs the setup repair at global route ends near its own margin, and the incremental route after its
legalization loses 40 to 90 ps on a few nets: -37.4 to -94.8 ps (e070089), +5.0 to -35.3 ps (bdcd1df) and -15.8 to
-102.1 ps (the trial). The repair rated its new and changed nets by the placement's estimate, not by routed wires,
and it also removed buffers (19 in bdcd1df's run, 28 and 40 in the trial's two calls). A global-route stage that
keeps the buffers (``repair_timing -skip_buffer_removal``), run from bdcd1df's tree stage at 4 threads, removed none,
ended its repair at +5.0 ps again, and read -87.9 ps after the incremental route. Its worst path runs from the local
port to the local queue, where a BUFx16f that the stage's electrical repair added drives 36.2 fF of wire and the far
buffer's arc reads 183.6 ps. So the loss is not the buffers' removal: it is in nets that the repair adds or changes,
which it rates by the placement's estimate (the kit's mean resistance per um). The arc's delay fits about 200 um of
wire on M2's or M3's resistance, up to 1.4 times that mean; the net's layers were not read.

Repeating the repair and the incremental route twice more in the same stage, with the buffers kept, took that trial
from -87.9 to -72.8 and then -71.6 ps: each round rated its new nets by the same estimate.

Resistance-aware global routing
-------------------------------

The router's ``-resistance_aware`` option gives timing-critical nets the layers of least resistance. On the first
route and on the incremental one, from bdcd1df's tree stage at 4 threads, with the stage otherwise as in bdcd1df:

============================== ========================== ==========================
At global route                bdcd1df (12 threads)       resistance-aware (4)
============================== ========================== ==========================
before the repair              -106.9 ps                  -49.1 ps
repair's own view              +5.0 ps                    +5.1 ps
after the incremental route    -35.3 ps                   +2.1 ps
hold                           +12.6 ps                   +19.1 ps
wire                           964,014 um                 958,449 um
core insertion                 272.8 to 346.1 ps          240.8 to 319.6 ps
============================== ========================== ==========================

The worst path at the stage's end is bank pair 4's write data. The top's flow takes the option from 0947b1b
(``grt_resistance_aware`` in the top's settings); the channel's stage is unchanged. The flow's own stage of 0947b1b
at 12 threads, on the same tree stage (the earlier stages' outputs kept from bdcd1df's run, whose inputs differ only
in that setting), gave the same figures: +2.1 ps of setup and +19.1 ps of hold.

