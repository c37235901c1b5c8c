Runs
====

Every run that decided something, oldest first. Slacks in ps at SS with 5% derates (ideal clocks before the clock
tree), hold at SS after routing, overflow from global routing, DRC from the router's checker, area as standard-cell
area. RTL is the commit whose RTL the run used. A dash is a figure that the stage does not give.

============================= ======== ============ ====== ========== ==== ======== === ========== ======
Run                           RTL      Stage        WNS    TNS        Hold Overflow DRC Cell area  Record
============================= ======== ============ ====== ========== ==== ======== === ========== ======
channel synthesis, depth 8    8303d79+ synthesis    -      -          -    -        -   1,654 um2  01
channel synthesis, depth 12   8b3beb4  synthesis    -      -          -    -        -   1,870 um2  01
channel place, first          8b3beb4  placement    -39.9  -8,244.9   -    0        -   2,087 um2  02
channel place, PHY band limit 0afd0f5  placement    0.0    0.0        -    0        -   2,090 um2  02
top place, three attempts     f7ad44d  legalization failed                                         03
top place                     6e42589  placement    -429.8 -801,806.6 -    -        -   10,651 um2 04
top place, uncommitted RTL    (21:55)  placement    -340.2 -425,970.1 -    -        -   9,198 um2  04
top place, size reductions    673417c  placement    -422.5 -647,224.8 -    -        -   8,699 um2  04
channel routed, sign-off      9423cbc  GDS          +16.4  0.0        +2.6 0        0   2,241 um2  05
top place, pipelined          7085807  placement    -128.1 -82,325.9  -    -        -   10,744 um2 06
top place, second round       f807f8c  placement    -33.1  -9,640.5   -    -        -   10,580 um2 07
top clock tree, first         f807f8c  global route -63.6  -          +21  0        -   -          08
top routed, ECO, sign-off     f807f8c  GDS          +9.8   0.0        -16  0        0   10,945 um2 09
top ECO repair, DRC left      f807f8c  ECO swaps    +10.1  0.0        -    -        -   -          10
top band, feeds, swaps only   f807f8c  GDS          +7.7   0.0        -30  0        0   11,164 um2 11
channel, transmit hold 25 ps  f807f8c  GDS          +18.1  0.0        +4.8 0        0   2,244 um2  12
top views, SRAMs turned       f807f8c  GDS          +10.7  0.0        -1.1 0        0   11,165 um2 12
top ECO, swaps before hold    f807f8c  GDS          +10.7  0.0        +0.7 0        0   11,165 um2 12
channel, clean rebuild        f807f8c  GDS          +18.1  0.0        +4.8 0        0   2,244 um2  13
top clean, handle-sorted SRAM f807f8c  placement    -21.6  -1,128.7   -    -        -   10,823 um2 13
top clean, fanout cap 32      f807f8c  GDS          +4.8   0.0        -2.8 0        0   11,294 um2 13
channel, clean, shift ECO     f807f8c  GDS          +18.1  0.0        +4.8 0        0   2,244 um2  14
top clean, shift-mode ECO     f807f8c  GDS          +8.6   0.0        +3.0 0        0   11,295 um2 14
channel synthesis, gated      269e8e9  synthesis    -      -          -    -        -   1,700 um2  15
top synthesis, gated          269e8e9  synthesis    -      -          -    -        -   8,137 um2  15
channel, gated tree           269e8e9  GDS          +27.7  0.0        -0.2 0        0   2,167 um2  15
channel, hold ECO             269e8e9  GDS          +28.8  0.0        +5.1 0        0   2,169 um2  16
top gated, global route       269e8e9  global route -36.1  -          +8.5 0        -   10,642 um2 16
channel, 1.1 sign-off run     269e8e9  GDS          +28.1  0.0        +1.6 0        0   2,167 um2  17
top release run, global route 269e8e9  global route -36.7  -          +17  0        -   10,654 um2 17
top release run, hold ECO     269e8e9  ECO failed   +10.7  0.0        -3.5 -        223 -          17
top, scan order by gate       269e8e9  global route -39.7  -          +17  0        -   10,444 um2 18
channel, second 1.1 run       269e8e9  clocks fail  -      -          -    -        -   -          19
top ECO trial, repair free    269e8e9  ECO routing  -      -          -    -        0   -          19
channel, third 1.1 run        269e8e9  GDS          +31.3  0.0        +4.0 0        0   2,124 um2  20
top, third 1.1 run, routed    269e8e9  routing      -73.5  -11,653.2  -    0        0   -          20
top, setup swaps              269e8e9  ECO swaps    +9.0   0.0        -    -        -   -          20
top hold ECO, same session    269e8e9  ECO failed   -      -          -    -        59  -          20
top hold ECO, own session     269e8e9  ECO routing  -      -          -    -        0   -          20
top sign-off, clocks fail     269e8e9  GDS          +10.4  0.0        +17  0        0   10,340 um2 20
top hold ECO, clock sizes     269e8e9  ECO failed   -      -          -    -        2   -          20
channel, shift SE timed       269e8e9  GDS          +28.9  0.0        +4.2 0        0   2,118 um2  21
top trial, band hold buffers  269e8e9  global route -      -          -    yes      -   -          21
top trial, HB4xp67 band       c88ae09  global route -75.8  -          -    0        -   -          21
channel, repair run           aa4ddd5  GDS          +28.9  0.0        +4.2 0        0   2,118 um2  21
top repair run, global route  aa4ddd5  global route -70.2  -          +23  0        -   -          21
top repair run, routed        aa4ddd5  routing      -80.6  -6,438.3   -    0        0   -          21
top repair run, setup swaps   aa4ddd5  ECO swaps    +9.6   0.0        -    -        -   -          21
top repair run, hold ECO      aa4ddd5  ECO failed   -      -          -6.0 -        -   -          21
top hold ECO, two passes      aa4ddd5  ECO routing  -      -          -    -        0   -          21
top repair sign-off, clocks   aa4ddd5  GDS          +1.9   0.0        -    0        0   10,605 um2 21
top hold ECO, wires kept      aa4ddd5  ECO routing  -      -          -    -        0   -          21
top repair sign-off, open     aa4ddd5  GDS          +1.9   0.0        -    0        0   10,605 um2 21
top place, bits from next     fae3e93  placement    -81.5  -127,409.7 -    -        -   11,950 um2 22
top place, index lookup       ee424a3  placement    -165.8 -142,912.0 -    -        -   12,135 um2 22
top place, class module       52ec493  placement    -98.7  -72,266.9  -    -        -   12,089 um2 22
top tree, class module        52ec493  clock tree   -42.2  -26,313.1  -    -        -   -          22
top grt, before its repair    52ec493  global route -199.3 -          -    0        -   -          22
top place, gates by group     32e7a52  placement    -122.2 -98,997.4  -    -        -   -          22
top place, second repair      32e7a52  placement    -75.9  -44,706.8  -    -        -   -          22
top tree, second repair       32e7a52  clock tree   -52.4  -7,125.3   -    -        -   -          22
top grt, before its repair    32e7a52  global route -122.2 -          -    0        -   -          22
top grt, after its repair     32e7a52  global route -96.5  -          -    0        -   -          22
top place, word selects       cad0d67  placement    -50.5  -18,083.0  -    -        -   -          22
top tree, SLVT tree           722e1e5  clock tree   -28.7  -2,793.0   -    -        -   -          22
top grt, SLVT tree            722e1e5  global route -126.5 -          +20  0        -   -          22
top routed, SLVT tree         722e1e5  routing      -115.3 -13,548.5  -    0        0   -          22
top setup swaps, SLVT tree    722e1e5  ECO swaps    -63.3  -4,548.5   -    -        -   -          22
top place, bank pair regions  a3dac02  placement    -110.9 -64,677.9  -    -        -   -          22
top place, class regions      c47745e  placement    -2.4   -12.0      -    -        -   -          22
top routed, grt repaired      2133aca  routing      -43.6  -6,484.9   -    0        0   -          22
top setup swaps, grt repaired 2133aca  ECO swaps    -33.6  -1,119.5   -    -        -   -          22
top tree, class regions       c47745e  clock tree   +6.7   0.0        +8   -        -   -          22
top grt, class regions        c47745e  global route -93.9  -          +17  0        -   -          22
top setup ECO, resizer        cad0d67  ECO routing  -66.5  -          -    -        0   -          23
top place, density 0.80       cad0d67  placement    -17.8  -169.4     -    -        -   12,112 um2 23
top tree, density 0.80        cad0d67  clock tree   -6.5   -16.7      -    -        -   -          23
top grt, density 0.80         cad0d67  global route -61.2  -          -    0        -   -          23
top place, density 0.90       cad0d67  placement    -1.3   -5.2       -    -        -   12,057 um2 23
top tree, density 0.90        cad0d67  clock tree   +5.0   0.0        -    -        -   -          23
top grt, density 0.90         cad0d67  global route -62.0  -          -    0        -   -          23
top grt, three repair rounds  cad0d67  global route -8.9   -          -    0        -   -          23
top routed, three rounds      cad0d67  routing      -37.8  -4,875.8   -    0        0   -          23
top setup swaps, three rounds cad0d67  ECO swaps    -35.7  -1,059.6   -    -        -   -          23
top place, classes held (F)   cad0d67  placement    -69.1  -2,400.3   -    -        -   -          24
top place, class selects      5339820  placement    -31.2  -377.8     -    -        -   12,301 um2 24
top tree, class selects       5339820  clock tree   -52.0  -702.0     -    -        -   -          25
top grt, class selects        5339820  global route -94.8  -          +20  0        -   -          25
top place, timed pull         5339820  placement    -1.2   -1.3       -    -        -   12,100 um2 25
top tree, timed pull          5339820  clock tree   +8.0   0.0        -    -        -   -          25
top grt, timed pull           5339820  global route -35.3  -          +13  0        -   -          25
top place, wire bound 100 um  5339820  placement    -0.0   -0.0       -    -        -   12,248 um2 25
top tree, wire bound 100 um   5339820  clock tree   +9.5   0.0        -    -        -   -          25
top grt, wire bound 100 um    5339820  global route -102.1 -          +12  0        -   -          25
top grt, resistance-aware     5339820  global route +2.1   -          +19  0        -   -          25
top routed, resistance-aware  5339820  routing      -89.0  -47,755.6  -    0        0   -          26
top setup swaps, slew 300 ps  5339820  ECO swaps    +7.6   0.0        -    -        -   -          26
top hold ECO, repeaters       5339820  ECO failed   -      -          -    -        1   -          26
top hold ECO, cut obstruction 5339820  ECO routed   -      -          +5.0 -        0   -          27
top sign-off, repaired RTL    5339820  GDS          +7.7   0.0        +2.1 0        0   12,310 um2 27
channel, named flip-flops     5339820  GDS          +42.8  0.0        +3.1 0        0   2,065 um2  27
top place, named flip-flops   5339820  placement    -3.6   -5.0       -    -        -   -          27
top tree, named flip-flops    5339820  clock tree   +7.2   0.0        -    -        -   -          27
top grt, named flip-flops     5339820  global route -6.3   -          +15  0        -   -          27
top place, xp, clean run      5339820  placement    -58.0  -          -    -        -   10,690 um2 28
top tree, xp, clean run       5339820  clock tree   -76.6  -1,723.1   -    -        -   -          28
channel, clean run            5339820  GDS          +42.8  0.0        +3.1 0        0   2,065 um2  28
top place, xp free later      5339820  placement    -1.0   -          -    -        -   10,621 um2 28
top tree, xp free later       5339820  clock tree   +9.5   0.0        -    -        -   -          28
top grt, xp free later        5339820  global route -      -          -    992      -   -          28
top place, xp, sized requests 5339820  placement    -1.9   -          -    -        -   10,710 um2 28
top tree, xp, sized requests  5339820  clock tree   -10.4  -18.7      -    -        -   -          28
top place, clock mux mended   5339820  placement    -6.8   -          -    -        -   10,640 um2 28
top tree, clock mux mended    5339820  clock tree   +7.9   0.0        -    -        -   -          28
top grt, clock mux mended     5339820  global route +1.8   -          +20  0        -   -          28
============================= ======== ============ ====== ========== ==== ======== === ========== ======
