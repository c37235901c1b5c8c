Crossing registers
==================

Written by scripts/crossing_summary.py (``make crossing-report``) from the flat clock reports of
scripts/clock_report.tcl at SS and FF, on build/signoff/vmb_top/layout/final.v and
build/signoff/vmb_channel/layout/final.v with their SPEF, checkout fbbb9fe-dirty. The full list of registers is in
build/own/crossing/crossing_registers.rpt, which is not committed.

Arrivals are in ps at the register clock pins, with propagated clocks and no derates. The difference is the slower
clock's register less the faster clock's, worst over the pairs of the path, against a limit of 100 ps.

========== =================================== =============== ====== ======= ========= ============== ========= ============== =========== ======
Instance   Path                                Clocks          Corner Pairs   Fast regs Fast arrival   Slow regs Slow arrival   Worst diff. Result
========== =================================== =============== ====== ======= ========= ============== ========= ============== =========== ======
u_channel0 Top and half rate, channel port     core to half    SS     2,087   720       292.5 to 313.3 1,132     310.7 to 323.0 +28.6       pass
u_channel0 Top and half rate, channel port     core to half    FF     2,087   720       177.7 to 195.0 1,132     201.0 to 210.0 +32.0       pass
u_channel0 Half and quarter rate, gearboxes    half to quarter SS     266,415 2,081     310.7 to 322.8 511       312.9 to 322.0 +11.4       pass
u_channel0 Half and quarter rate, gearboxes    half to quarter FF     266,415 2,081     200.9 to 209.8 511       202.8 to 211.5 +10.6       pass
u_channel0 Core to quarter rate, squash notice core to quarter SS     9       9         297.4 to 300.8 9         318.2 to 318.8 +21.4       pass
u_channel0 Core to quarter rate, squash notice core to quarter FF     9       9         182.6 to 185.6 9         206.8 to 207.5 +24.9       pass
u_channel0 Channel core to divided, retiming   core to half    SS     3       3         329.4 to 329.6 3         320.3 to 320.7 -9.0        pass
u_channel0 Channel core to divided, retiming   core to half    FF     3       3         204.7 to 205.0 3         207.8 to 208.2 +3.5        pass
u_channel0 Channel core to divided, retiming   core to quarter SS     1       1         329.4 to 329.4 1         318.4 to 318.4 -11.0       pass
u_channel0 Channel core to divided, retiming   core to quarter FF     1       1         204.7 to 204.7 1         207.0 to 207.0 +2.3        pass
u_channel1 Top and half rate, channel port     core to half    SS     2,087   720       292.3 to 317.2 1,132     300.4 to 312.7 +16.0       pass
u_channel1 Top and half rate, channel port     core to half    FF     2,087   720       177.2 to 200.8 1,132     191.4 to 200.5 +19.9       pass
u_channel1 Half and quarter rate, gearboxes    half to quarter SS     266,415 2,081     300.3 to 312.4 511       302.6 to 311.7 +11.4       pass
u_channel1 Half and quarter rate, gearboxes    half to quarter FF     266,415 2,081     191.4 to 200.2 511       193.3 to 201.9 +10.6       pass
u_channel1 Core to quarter rate, squash notice core to quarter SS     9       9         294.8 to 310.6 9         307.9 to 308.5 +13.7       pass
u_channel1 Core to quarter rate, squash notice core to quarter FF     9       9         180.8 to 192.6 9         197.3 to 197.9 +17.2       pass
u_channel1 Channel core to divided, retiming   core to half    SS     3       3         317.7 to 317.9 3         310.0 to 310.4 -7.7        pass
u_channel1 Channel core to divided, retiming   core to half    FF     3       3         194.3 to 194.5 3         198.2 to 198.6 +4.4        pass
u_channel1 Channel core to divided, retiming   core to quarter SS     1       1         317.7 to 317.7 1         308.1 to 308.1 -9.6        pass
u_channel1 Channel core to divided, retiming   core to quarter FF     1       1         194.3 to 194.3 1         197.4 to 197.4 +3.2        pass
u_channel2 Top and half rate, channel port     core to half    SS     2,087   720       293.3 to 312.6 1,132     296.0 to 308.3 +13.9       pass
u_channel2 Top and half rate, channel port     core to half    FF     2,087   720       177.4 to 195.7 1,132     187.6 to 196.6 +18.7       pass
u_channel2 Half and quarter rate, gearboxes    half to quarter SS     266,415 2,081     296.0 to 308.1 511       298.3 to 307.4 +11.4       pass
u_channel2 Half and quarter rate, gearboxes    half to quarter FF     266,415 2,081     187.5 to 196.3 511       189.4 to 198.1 +10.6       pass
u_channel2 Core to quarter rate, squash notice core to quarter SS     9       9         305.2 to 306.1 9         303.6 to 304.2 -2.5        pass
u_channel2 Core to quarter rate, squash notice core to quarter FF     9       9         189.4 to 190.2 9         193.4 to 194.1 +4.7        pass
u_channel2 Channel core to divided, retiming   core to half    SS     3       3         312.7 to 313.0 3         305.6 to 306.0 -7.1        pass
u_channel2 Channel core to divided, retiming   core to half    FF     3       3         190.0 to 190.3 3         194.3 to 194.8 +4.7        pass
u_channel2 Channel core to divided, retiming   core to quarter SS     1       1         312.7 to 312.7 1         303.7 to 303.7 -9.0        pass
u_channel2 Channel core to divided, retiming   core to quarter FF     1       1         190.0 to 190.0 1         193.6 to 193.6 +3.5        pass
u_channel3 Top and half rate, channel port     core to half    SS     2,087   720       293.0 to 312.1 1,132     317.7 to 329.9 +35.0       pass
u_channel3 Top and half rate, channel port     core to half    FF     2,087   720       177.2 to 195.2 1,132     207.7 to 216.7 +36.2       pass
u_channel3 Half and quarter rate, gearboxes    half to quarter SS     266,415 2,081     317.6 to 329.7 511       319.8 to 328.9 +11.3       pass
u_channel3 Half and quarter rate, gearboxes    half to quarter FF     266,415 2,081     207.6 to 216.5 511       209.5 to 218.2 +10.6       pass
u_channel3 Core to quarter rate, squash notice core to quarter SS     9       9         299.4 to 309.2 9         325.1 to 325.7 +26.3       pass
u_channel3 Core to quarter rate, squash notice core to quarter FF     9       9         183.2 to 192.4 9         213.6 to 214.2 +31.0       pass
u_channel3 Channel core to divided, retiming   core to half    SS     3       3         337.2 to 337.4 3         327.2 to 327.7 -9.9        pass
u_channel3 Channel core to divided, retiming   core to half    FF     3       3         212.0 to 212.3 3         214.5 to 214.9 +2.9        pass
u_channel3 Channel core to divided, retiming   core to quarter SS     1       1         337.2 to 337.2 1         325.2 to 325.2 -11.9       pass
u_channel3 Channel core to divided, retiming   core to quarter FF     1       1         212.0 to 212.0 1         213.7 to 213.7 +1.7        pass
========== =================================== =============== ====== ======= ========= ============== ========= ============== =========== ======

Every pair is within 100 ps.
