Crossing registers
==================

Written by scripts/crossing_summary.py (``make crossing-report``) from the flat clock reports of
scripts/clock_report.tcl at SS and FF, on build/signoff/vmb_top/layout/final.v and
build/signoff/vmb_channel/layout/final.v with their SPEF, checkout 15cf25f-dirty. The full list of registers is in
build/own/crossing/crossing_registers.rpt, which is not committed.

Arrivals are in ps at the register clock pins, with propagated clocks and no derates. The difference is the slower
clock's register less the faster clock's, worst over the pairs of the path, against a limit of 100 ps.

========== =================================== =============== ====== ======= ========= ============== ========= ============== =========== ======
Instance   Path                                Clocks          Corner Pairs   Fast regs Fast arrival   Slow regs Slow arrival   Worst diff. Result
========== =================================== =============== ====== ======= ========= ============== ========= ============== =========== ======
u_channel0 Top and half rate, channel port     core to half    SS     2,087   720       297.2 to 317.8 1,132     324.1 to 336.3 +38.4       pass
u_channel0 Top and half rate, channel port     core to half    FF     2,087   720       180.8 to 200.6 1,132     204.8 to 214.1 +32.7       pass
u_channel0 Half and quarter rate, gearboxes    half to quarter SS     266,415 2,081     324.1 to 335.9 511       326.8 to 336.1 +12.0       pass
u_channel0 Half and quarter rate, gearboxes    half to quarter FF     266,415 2,081     204.8 to 213.7 511       207.2 to 216.2 +11.4       pass
u_channel0 Core to quarter rate, squash notice core to quarter SS     9       9         298.9 to 301.7 9         332.2 to 332.8 +33.8       pass
u_channel0 Core to quarter rate, squash notice core to quarter FF     9       9         184.1 to 186.9 9         211.4 to 212.1 +28.0       pass
u_channel0 Channel core to divided, retiming   core to half    SS     3       3         333.5 to 333.7 3         333.9 to 334.6 +0.9        pass
u_channel0 Channel core to divided, retiming   core to half    FF     3       3         202.8 to 203.1 3         212.0 to 212.9 +9.7        pass
u_channel0 Channel core to divided, retiming   core to quarter SS     1       1         333.5 to 333.5 1         332.3 to 332.3 -1.2        pass
u_channel0 Channel core to divided, retiming   core to quarter FF     1       1         202.9 to 202.9 1         211.5 to 211.5 +8.7        pass
u_channel1 Top and half rate, channel port     core to half    SS     2,087   720       289.5 to 316.0 1,132     307.8 to 319.9 +24.8       pass
u_channel1 Top and half rate, channel port     core to half    FF     2,087   720       177.1 to 200.8 1,132     189.8 to 199.1 +18.9       pass
u_channel1 Half and quarter rate, gearboxes    half to quarter SS     266,415 2,081     307.8 to 319.6 511       310.4 to 319.8 +12.0       pass
u_channel1 Half and quarter rate, gearboxes    half to quarter FF     266,415 2,081     189.8 to 198.7 511       192.2 to 201.2 +11.4       pass
u_channel1 Core to quarter rate, squash notice core to quarter SS     9       9         309.2 to 313.9 9         315.8 to 316.5 +7.1        pass
u_channel1 Core to quarter rate, squash notice core to quarter FF     9       9         192.4 to 197.8 9         196.3 to 197.1 +4.5        pass
u_channel1 Channel core to divided, retiming   core to half    SS     3       3         317.0 to 317.3 3         317.5 to 318.3 +1.0        pass
u_channel1 Channel core to divided, retiming   core to half    FF     3       3         187.8 to 188.1 3         197.0 to 197.8 +9.8        pass
u_channel1 Channel core to divided, retiming   core to quarter SS     1       1         317.1 to 317.1 1         316.0 to 316.0 -1.1        pass
u_channel1 Channel core to divided, retiming   core to quarter FF     1       1         187.8 to 187.8 1         196.5 to 196.5 +8.7        pass
u_channel2 Top and half rate, channel port     core to half    SS     2,087   720       288.1 to 313.1 1,132     304.3 to 316.4 +27.9       pass
u_channel2 Top and half rate, channel port     core to half    FF     2,087   720       174.9 to 200.0 1,132     186.6 to 196.0 +20.7       pass
u_channel2 Half and quarter rate, gearboxes    half to quarter SS     266,415 2,081     304.3 to 316.1 511       307.0 to 316.3 +12.0       pass
u_channel2 Half and quarter rate, gearboxes    half to quarter FF     266,415 2,081     186.6 to 195.6 511       189.1 to 198.1 +11.4       pass
u_channel2 Core to quarter rate, squash notice core to quarter SS     9       9         289.3 to 306.7 9         312.3 to 313.0 +23.7       pass
u_channel2 Core to quarter rate, squash notice core to quarter FF     9       9         177.3 to 191.8 9         193.2 to 193.9 +16.6       pass
u_channel2 Channel core to divided, retiming   core to half    SS     3       3         313.5 to 313.8 3         314.1 to 314.8 +1.0        pass
u_channel2 Channel core to divided, retiming   core to half    FF     3       3         184.7 to 185.0 3         193.9 to 194.7 +9.7        pass
u_channel2 Channel core to divided, retiming   core to quarter SS     1       1         313.6 to 313.6 1         312.5 to 312.5 -1.1        pass
u_channel2 Channel core to divided, retiming   core to quarter FF     1       1         184.7 to 184.7 1         193.4 to 193.4 +8.7        pass
u_channel3 Top and half rate, channel port     core to half    SS     2,087   720       287.5 to 308.7 1,132     316.6 to 328.8 +39.4       pass
u_channel3 Top and half rate, channel port     core to half    FF     2,087   720       174.4 to 193.7 1,132     197.9 to 207.3 +31.3       pass
u_channel3 Half and quarter rate, gearboxes    half to quarter SS     266,415 2,081     316.6 to 328.4 511       319.3 to 328.7 +12.0       pass
u_channel3 Half and quarter rate, gearboxes    half to quarter FF     266,415 2,081     197.9 to 206.9 511       200.4 to 209.4 +11.4       pass
u_channel3 Core to quarter rate, squash notice core to quarter SS     9       9         293.0 to 294.1 9         324.7 to 325.3 +31.7       pass
u_channel3 Core to quarter rate, squash notice core to quarter FF     9       9         180.1 to 181.4 9         204.5 to 205.2 +24.5       pass
u_channel3 Channel core to divided, retiming   core to half    SS     3       3         326.0 to 326.2 3         326.4 to 327.2 +1.0        pass
u_channel3 Channel core to divided, retiming   core to half    FF     3       3         196.0 to 196.3 3         205.2 to 206.0 +9.8        pass
u_channel3 Channel core to divided, retiming   core to quarter SS     1       1         326.0 to 326.0 1         324.8 to 324.8 -1.1        pass
u_channel3 Channel core to divided, retiming   core to quarter FF     1       1         196.0 to 196.0 1         204.7 to 204.7 +8.7        pass
========== =================================== =============== ====== ======= ========= ============== ========= ============== =========== ======

Every pair is within 100 ps.
