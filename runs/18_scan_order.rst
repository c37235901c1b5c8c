Scan order by storage gate
==========================

Run record 16 found that the 1.1 top's hold buffers had tripled against release 1.0, and that nearly all of them end
at a flop's scan input. The chains were stitched by location alone, in bands of four rows, so a chain hopped between
the leaves of different storage gates and ungated flops at almost every step. Each such hop has only a clock-to-output
and a short wire to cover the skew between two leaves. The first 1.1 sign-off run (run record 17) repeated it: 3,386
hold buffers in functional mode at its hold stage.

Change
------

flow/scan_stitch.py now treats the flops of one storage gate as a unit. Stripes are cut between units, units are
taken in the band order as before, by their centre, and a gate's flops are stitched from the one nearest the previous
flop, each followed by the nearest one left. A chain then enters and leaves a gated leaf once. Synchronizer pairs and
domain order stay as they were.

Trial
-----

From run record 17's placed top (5_place.odb, the same file), the stitch, tree, both hold stages and global route were
run again with the new stitch at 4 threads. The run record 17 column was made at 12 threads, and the stages repeat
exactly only at a fixed thread count, so small differences in setup are within what the thread count alone moves.

=============================== ===================== ===================== =====================
Figure                          Location order (17)   Gate units, banded    Gate units, nearest
=============================== ===================== ===================== =====================
scan wire, flop to flop, 8      18,255 um             53,433 um             36,812 um
chains
hold buffers, func (FF)         3,386                 485                   574
hold buffers, shift (FF)        30                    29                    29
cells after global route        78,328                -                     75,511
area of cells and macros        35,244 um2            35,039 um2            35,034 um2
global route usage, overflow    25.04%, 0             26.65%, 0             25.65%, 0
setup at global route (SS)      -36.7 ps              -91.4 ps              -39.7 ps
hold at global route (FF)       +16.5 ps              +17.2 ps              +17.0 ps
=============================== ===================== ===================== =====================

The middle column stitched each gate's flops in band order, which doubled back across the gate's rows, and its setup
miss was one net from a BUFx16f at 38 fF into a NAND2x2 (196 ps) on the port 3 request queue's path, not a scan
path. The committed version is the last column: 2,812 fewer hold buffers and 2,817 fewer cells, for 0.6 point of
global-route usage and twice the scan wire. The 18.6 mm added, counted from flop centre to flop centre, is about 2.7%
of release 1.0's routed wire at the top (692.5 mm).

On the channel the new stitch gives chains of 716 and 717 flops with 9,188 um of scan wire (4,140 um before), and the
floorplan and scan target checks pass on it. The channel's hold stages were not run with it.

Not done
--------

- Neither level has been routed with the new order. The channel's hold count and every routed figure of the top are
  to come from the next whole run.
- The order keeps gated leaves together but not the ungated flops of one leaf, whose leaves are known only after the
  tree. Most of the remaining 574 hold buffers are expected there; this was not counted.
