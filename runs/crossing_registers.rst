Crossing registers
==================

Written by scripts/crossing_summary.py (``make crossing-report``) from the flat clock reports of
scripts/clock_report.tcl at SS and FF, on build/signoff/vmb_top/layout/final.v and
build/signoff/vmb_channel/layout/final.v with their SPEF, checkout 06895f6-dirty. The full list of registers is in
build/own/crossing/crossing_registers.rpt, which is not committed.

Arrivals are in ps at the register clock pins, with propagated clocks and no derates. The difference is the slower
clock's register less the faster clock's, worst over the pairs of the path, against a limit of 100 ps.

========== =================================== =============== ====== ====== ========= ============== ========= ============== =========== ======
Instance   Path                                Clocks          Corner Pairs  Fast regs Fast arrival   Slow regs Slow arrival   Worst diff. Result
========== =================================== =============== ====== ====== ========= ============== ========= ============== =========== ======
u_channel0 Top and half rate, channel port     core to half    SS     420    199       299.0 to 322.6 205       294.4 to 310.1 -19.8       pass
u_channel0 Top and half rate, channel port     core to half    FF     420    199       192.7 to 205.6 205       186.5 to 198.3 -18.5       pass
u_channel0 Half and quarter rate, gearboxes    half to quarter SS     15,681 435       293.8 to 310.1 511       294.9 to 305.2 -14.1       pass
u_channel0 Half and quarter rate, gearboxes    half to quarter FF     15,681 435       186.5 to 198.3 511       188.5 to 196.5 +9.9        pass
u_channel0 Core to quarter rate, squash notice core to quarter SS     9      9         296.9 to 304.6 9         303.2 to 303.9 +7.0        pass
u_channel0 Core to quarter rate, squash notice core to quarter FF     9      9         190.9 to 196.1 9         194.6 to 195.4 +4.5        pass
u_channel0 Channel core to divided, retiming   core to half    SS     3      3         288.8 to 289.3 3         297.1 to 302.9 +13.9       pass
u_channel0 Channel core to divided, retiming   core to half    FF     3      3         178.4 to 178.9 3         188.8 to 191.6 +13.0       pass
u_channel0 Channel core to divided, retiming   core to quarter SS     1      1         288.8 to 288.8 1         303.3 to 303.3 +14.5       pass
u_channel0 Channel core to divided, retiming   core to quarter FF     1      1         178.4 to 178.4 1         194.7 to 194.7 +16.3       pass
u_channel1 Top and half rate, channel port     core to half    SS     420    199       292.3 to 321.2 205       291.4 to 307.1 -29.8       pass
u_channel1 Top and half rate, channel port     core to half    FF     420    199       187.9 to 210.4 205       184.4 to 196.2 -26.0       pass
u_channel1 Half and quarter rate, gearboxes    half to quarter SS     15,681 435       290.8 to 307.1 511       291.9 to 302.2 -14.1       pass
u_channel1 Half and quarter rate, gearboxes    half to quarter FF     15,681 435       184.3 to 196.2 511       186.4 to 194.3 +9.9        pass
u_channel1 Core to quarter rate, squash notice core to quarter SS     9      9         296.6 to 299.3 9         300.2 to 300.9 +4.3        pass
u_channel1 Core to quarter rate, squash notice core to quarter FF     9      9         191.5 to 193.2 9         192.4 to 193.3 +1.7        pass
u_channel1 Channel core to divided, retiming   core to half    SS     3      3         285.3 to 285.7 3         294.1 to 299.9 +14.4       pass
u_channel1 Channel core to divided, retiming   core to half    FF     3      3         176.1 to 176.6 3         186.6 to 189.5 +13.2       pass
u_channel1 Channel core to divided, retiming   core to quarter SS     1      1         285.3 to 285.3 1         300.3 to 300.3 +15.0       pass
u_channel1 Channel core to divided, retiming   core to quarter FF     1      1         176.1 to 176.1 1         192.6 to 192.6 +16.5       pass
u_channel2 Top and half rate, channel port     core to half    SS     420    199       290.5 to 315.7 205       293.3 to 309.0 +16.5       pass
u_channel2 Top and half rate, channel port     core to half    FF     420    199       186.8 to 203.6 205       186.1 to 197.9 -11.8       pass
u_channel2 Half and quarter rate, gearboxes    half to quarter SS     15,681 435       292.7 to 309.0 511       293.8 to 304.1 -14.1       pass
u_channel2 Half and quarter rate, gearboxes    half to quarter FF     15,681 435       186.1 to 197.9 511       188.1 to 196.1 +9.9        pass
u_channel2 Core to quarter rate, squash notice core to quarter SS     9      9         294.5 to 295.8 9         302.1 to 302.8 +8.4        pass
u_channel2 Core to quarter rate, squash notice core to quarter FF     9      9         187.9 to 189.1 9         194.2 to 195.0 +6.8        pass
u_channel2 Channel core to divided, retiming   core to half    SS     3      3         287.3 to 287.7 3         296.0 to 301.8 +14.4       pass
u_channel2 Channel core to divided, retiming   core to half    FF     3      3         177.9 to 178.3 3         188.4 to 191.2 +13.2       pass
u_channel2 Channel core to divided, retiming   core to quarter SS     1      1         287.3 to 287.3 1         302.2 to 302.2 +15.0       pass
u_channel2 Channel core to divided, retiming   core to quarter FF     1      1         177.9 to 177.9 1         194.3 to 194.3 +16.5       pass
u_channel3 Top and half rate, channel port     core to half    SS     420    199       294.8 to 322.7 205       300.8 to 316.5 -21.9       pass
u_channel3 Top and half rate, channel port     core to half    FF     420    199       187.9 to 208.5 205       192.4 to 204.2 -16.1       pass
u_channel3 Half and quarter rate, gearboxes    half to quarter SS     15,681 435       300.2 to 316.5 511       301.3 to 311.6 -14.1       pass
u_channel3 Half and quarter rate, gearboxes    half to quarter FF     15,681 435       192.4 to 204.2 511       194.4 to 202.4 +9.9        pass
u_channel3 Core to quarter rate, squash notice core to quarter SS     9      9         310.8 to 320.7 9         309.6 to 310.3 -10.4       pass
u_channel3 Core to quarter rate, squash notice core to quarter FF     9      9         199.6 to 206.8 9         200.4 to 201.3 -5.5        pass
u_channel3 Channel core to divided, retiming   core to half    SS     3      3         295.3 to 295.7 3         303.5 to 309.3 +13.8       pass
u_channel3 Channel core to divided, retiming   core to half    FF     3      3         184.3 to 184.7 3         194.7 to 197.5 +13.0       pass
u_channel3 Channel core to divided, retiming   core to quarter SS     1      1         295.3 to 295.3 1         309.7 to 309.7 +14.4       pass
u_channel3 Channel core to divided, retiming   core to quarter FF     1      1         184.3 to 184.3 1         200.6 to 200.6 +16.3       pass
========== =================================== =============== ====== ====== ========= ============== ========= ============== =========== ======

Every pair is within 100 ps.
