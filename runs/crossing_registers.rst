Crossing registers
==================

Written by scripts/crossing_summary.py (``make crossing-report``) from the flat clock reports of
scripts/clock_report.tcl at SS and FF, on build/signoff/vmb_top/layout/final.v and
build/signoff/vmb_channel/layout/final.v with their SPEF, checkout e71c56f-dirty. The full list of registers is in
build/own/crossing/crossing_registers.rpt, which is not committed.

Arrivals are in ps at the register clock pins, with propagated clocks and no derates. The difference is the slower
clock's register less the faster clock's, worst over the pairs of the path, against a limit of 100 ps.

========== =================================== =============== ====== ====== ========= ============== ========= ============== =========== ======
Instance   Path                                Clocks          Corner Pairs  Fast regs Fast arrival   Slow regs Slow arrival   Worst diff. Result
========== =================================== =============== ====== ====== ========= ============== ========= ============== =========== ======
u_channel0 Top and half rate, channel port     core to half    SS     420    199       301.9 to 352.4 205       317.7 to 333.4 -34.8       pass
u_channel0 Top and half rate, channel port     core to half    FF     420    199       181.5 to 228.3 205       196.6 to 208.4 -31.7       pass
u_channel0 Half and quarter rate, gearboxes    half to quarter SS     15,681 435       317.0 to 333.4 511       318.1 to 328.4 -14.1       pass
u_channel0 Half and quarter rate, gearboxes    half to quarter FF     15,681 435       196.5 to 208.4 511       198.6 to 206.5 +9.9        pass
u_channel0 Core to quarter rate, squash notice core to quarter SS     9      9         303.0 to 305.7 9         326.4 to 327.2 +23.4       pass
u_channel0 Core to quarter rate, squash notice core to quarter FF     9      9         182.7 to 184.3 9         204.6 to 205.5 +22.1       pass
u_channel0 Channel core to divided, retiming   core to half    SS     3      3         312.1 to 312.5 3         320.4 to 326.1 +13.9       pass
u_channel0 Channel core to divided, retiming   core to half    FF     3      3         188.5 to 189.0 3         198.8 to 201.7 +13.0       pass
u_channel0 Channel core to divided, retiming   core to quarter SS     1      1         312.1 to 312.1 1         326.5 to 326.5 +14.4       pass
u_channel0 Channel core to divided, retiming   core to quarter FF     1      1         188.5 to 188.5 1         204.8 to 204.8 +16.3       pass
u_channel1 Top and half rate, channel port     core to half    SS     420    199       303.7 to 344.0 205       305.8 to 321.5 -26.0       pass
u_channel1 Top and half rate, channel port     core to half    FF     420    199       182.0 to 213.2 205       185.4 to 197.2 -18.9       pass
u_channel1 Half and quarter rate, gearboxes    half to quarter SS     15,681 435       305.1 to 321.5 511       306.2 to 316.5 -14.1       pass
u_channel1 Half and quarter rate, gearboxes    half to quarter FF     15,681 435       185.3 to 197.2 511       187.4 to 195.3 +9.9        pass
u_channel1 Core to quarter rate, squash notice core to quarter SS     9      9         309.7 to 313.6 9         314.5 to 315.3 +5.1        pass
u_channel1 Core to quarter rate, squash notice core to quarter FF     9      9         190.6 to 194.6 9         193.4 to 194.3 +3.2        pass
u_channel1 Channel core to divided, retiming   core to half    SS     3      3         300.1 to 300.5 3         308.5 to 314.2 +13.9       pass
u_channel1 Channel core to divided, retiming   core to half    FF     3      3         177.3 to 177.7 3         187.6 to 190.5 +13.0       pass
u_channel1 Channel core to divided, retiming   core to quarter SS     1      1         300.1 to 300.1 1         314.6 to 314.6 +14.5       pass
u_channel1 Channel core to divided, retiming   core to quarter FF     1      1         177.3 to 177.3 1         193.6 to 193.6 +16.3       pass
u_channel2 Top and half rate, channel port     core to half    SS     420    199       302.3 to 344.4 205       307.1 to 322.8 -37.3       pass
u_channel2 Top and half rate, channel port     core to half    FF     420    199       180.8 to 213.6 205       186.6 to 198.4 -27.0       pass
u_channel2 Half and quarter rate, gearboxes    half to quarter SS     15,681 435       306.4 to 322.8 511       307.5 to 317.8 -14.1       pass
u_channel2 Half and quarter rate, gearboxes    half to quarter FF     15,681 435       186.6 to 198.4 511       188.6 to 196.6 +9.9        pass
u_channel2 Core to quarter rate, squash notice core to quarter SS     9      9         304.3 to 307.3 9         315.8 to 316.5 +12.2       pass
u_channel2 Core to quarter rate, squash notice core to quarter FF     9      9         182.7 to 187.3 9         194.6 to 195.5 +12.7       pass
u_channel2 Channel core to divided, retiming   core to half    SS     3      3         301.4 to 301.9 3         309.7 to 315.5 +13.9       pass
u_channel2 Channel core to divided, retiming   core to half    FF     3      3         178.5 to 179.0 3         188.9 to 191.7 +13.0       pass
u_channel2 Channel core to divided, retiming   core to quarter SS     1      1         301.4 to 301.4 1         315.9 to 315.9 +14.5       pass
u_channel2 Channel core to divided, retiming   core to quarter FF     1      1         178.5 to 178.5 1         194.8 to 194.8 +16.3       pass
u_channel3 Top and half rate, channel port     core to half    SS     420    199       301.6 to 324.2 205       314.9 to 330.6 +28.8       pass
u_channel3 Top and half rate, channel port     core to half    FF     420    199       181.1 to 197.4 205       194.0 to 205.8 +24.7       pass
u_channel3 Half and quarter rate, gearboxes    half to quarter SS     15,681 435       314.2 to 330.6 511       315.3 to 325.6 -14.1       pass
u_channel3 Half and quarter rate, gearboxes    half to quarter FF     15,681 435       194.0 to 205.8 511       196.0 to 204.0 +9.9        pass
u_channel3 Core to quarter rate, squash notice core to quarter SS     9      9         302.3 to 303.2 9         323.6 to 324.4 +22.0       pass
u_channel3 Core to quarter rate, squash notice core to quarter FF     9      9         180.8 to 181.6 9         202.0 to 202.9 +22.0       pass
u_channel3 Channel core to divided, retiming   core to half    SS     3      3         309.3 to 309.7 3         317.6 to 323.4 +13.9       pass
u_channel3 Channel core to divided, retiming   core to half    FF     3      3         185.9 to 186.4 3         196.3 to 199.1 +13.0       pass
u_channel3 Channel core to divided, retiming   core to quarter SS     1      1         309.3 to 309.3 1         323.8 to 323.8 +14.5       pass
u_channel3 Channel core to divided, retiming   core to quarter FF     1      1         185.9 to 185.9 1         202.2 to 202.2 +16.3       pass
========== =================================== =============== ====== ====== ========= ============== ========= ============== =========== ======

Every pair is within 100 ps.
