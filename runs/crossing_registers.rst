Crossing registers
==================

Written by scripts/crossing_summary.py (``make crossing-report``) from the flat clock reports of
scripts/clock_report.tcl at SS and FF, on build/signoff/vmb_top/layout/final.v and
build/signoff/vmb_channel/layout/final.v with their SPEF, checkout 544c9d0-dirty. The full list of registers is in
build/own/crossing/crossing_registers.rpt, which is not committed.

Arrivals are in ps at the register clock pins, with propagated clocks and no derates. The difference is the slower
clock's register less the faster clock's, worst over the pairs of the path, against a limit of 100 ps.

========== =================================== =============== ====== ======= ========= ============== ========= ============== =========== ======
Instance   Path                                Clocks          Corner Pairs   Fast regs Fast arrival   Slow regs Slow arrival   Worst diff. Result
========== =================================== =============== ====== ======= ========= ============== ========= ============== =========== ======
u_channel0 Top and half rate, channel port     core to half    SS     2,087   720       290.3 to 316.9 1,132     325.4 to 337.5 +46.8       pass
u_channel0 Top and half rate, channel port     core to half    FF     2,087   720       177.3 to 198.9 1,132     204.6 to 214.0 +36.2       pass
u_channel0 Half and quarter rate, gearboxes    half to quarter SS     266,415 2,081     325.4 to 337.1 511       328.0 to 337.4 +12.0       pass
u_channel0 Half and quarter rate, gearboxes    half to quarter FF     266,415 2,081     204.6 to 213.6 511       207.0 to 216.1 +11.4       pass
u_channel0 Core to quarter rate, squash notice core to quarter SS     9       9         291.3 to 301.9 9         333.4 to 334.0 +42.2       pass
u_channel0 Core to quarter rate, squash notice core to quarter FF     9       9         178.4 to 187.0 9         211.2 to 211.9 +32.9       pass
u_channel0 Channel core to divided, retiming   core to half    SS     3       3         334.7 to 335.0 3         335.1 to 335.9 +0.9        pass
u_channel0 Channel core to divided, retiming   core to half    FF     3       3         202.7 to 203.0 3         211.9 to 212.7 +9.7        pass
u_channel0 Channel core to divided, retiming   core to quarter SS     1       1         334.8 to 334.8 1         333.6 to 333.6 -1.2        pass
u_channel0 Channel core to divided, retiming   core to quarter FF     1       1         202.7 to 202.7 1         211.4 to 211.4 +8.7        pass
u_channel1 Top and half rate, channel port     core to half    SS     2,087   720       289.1 to 316.9 1,132     309.9 to 322.1 +27.1       pass
u_channel1 Top and half rate, channel port     core to half    FF     2,087   720       176.4 to 197.4 1,132     190.3 to 199.6 +19.9       pass
u_channel1 Half and quarter rate, gearboxes    half to quarter SS     266,415 2,081     309.9 to 321.7 511       312.6 to 322.0 +12.0       pass
u_channel1 Half and quarter rate, gearboxes    half to quarter FF     266,415 2,081     190.3 to 199.2 511       192.7 to 201.7 +11.4       pass
u_channel1 Core to quarter rate, squash notice core to quarter SS     9       9         299.2 to 303.1 9         318.0 to 318.6 +18.9       pass
u_channel1 Core to quarter rate, squash notice core to quarter FF     9       9         183.8 to 188.6 9         196.8 to 197.6 +13.1       pass
u_channel1 Channel core to divided, retiming   core to half    SS     3       3         319.2 to 319.4 3         319.7 to 320.4 +1.0        pass
u_channel1 Channel core to divided, retiming   core to half    FF     3       3         188.3 to 188.6 3         197.5 to 198.3 +9.8        pass
u_channel1 Channel core to divided, retiming   core to quarter SS     1       1         319.2 to 319.2 1         318.1 to 318.1 -1.1        pass
u_channel1 Channel core to divided, retiming   core to quarter FF     1       1         188.3 to 188.3 1         197.0 to 197.0 +8.7        pass
u_channel2 Top and half rate, channel port     core to half    SS     2,087   720       287.1 to 316.9 1,132     307.9 to 320.0 +32.5       pass
u_channel2 Top and half rate, channel port     core to half    FF     2,087   720       175.5 to 197.4 1,132     188.5 to 197.9 +22.0       pass
u_channel2 Half and quarter rate, gearboxes    half to quarter SS     266,415 2,081     307.9 to 319.7 511       310.6 to 319.9 +12.0       pass
u_channel2 Half and quarter rate, gearboxes    half to quarter FF     266,415 2,081     188.5 to 197.5 511       190.9 to 199.9 +11.4       pass
u_channel2 Core to quarter rate, squash notice core to quarter SS     9       9         290.6 to 299.3 9         315.9 to 316.6 +26.0       pass
u_channel2 Core to quarter rate, squash notice core to quarter FF     9       9         176.6 to 184.8 9         195.1 to 195.8 +19.2       pass
u_channel2 Channel core to divided, retiming   core to half    SS     3       3         317.2 to 317.5 3         317.7 to 318.4 +1.0        pass
u_channel2 Channel core to divided, retiming   core to half    FF     3       3         186.6 to 186.9 3         195.7 to 196.6 +9.7        pass
u_channel2 Channel core to divided, retiming   core to quarter SS     1       1         317.2 to 317.2 1         316.1 to 316.1 -1.1        pass
u_channel2 Channel core to divided, retiming   core to quarter FF     1       1         186.6 to 186.6 1         195.2 to 195.2 +8.6        pass
u_channel3 Top and half rate, channel port     core to half    SS     2,087   720       287.4 to 316.9 1,132     318.3 to 330.4 +37.2       pass
u_channel3 Top and half rate, channel port     core to half    FF     2,087   720       176.0 to 197.6 1,132     198.2 to 207.5 +28.3       pass
u_channel3 Half and quarter rate, gearboxes    half to quarter SS     266,415 2,081     318.3 to 330.0 511       320.9 to 330.3 +12.0       pass
u_channel3 Half and quarter rate, gearboxes    half to quarter FF     266,415 2,081     198.2 to 207.1 511       200.6 to 209.6 +11.4       pass
u_channel3 Core to quarter rate, squash notice core to quarter SS     9       9         295.0 to 295.4 9         326.3 to 326.9 +31.8       pass
u_channel3 Core to quarter rate, squash notice core to quarter FF     9       9         182.7 to 183.2 9         204.7 to 205.5 +22.6       pass
u_channel3 Channel core to divided, retiming   core to half    SS     3       3         327.6 to 327.9 3         328.0 to 328.8 +0.9        pass
u_channel3 Channel core to divided, retiming   core to half    FF     3       3         196.2 to 196.5 3         205.4 to 206.2 +9.8        pass
u_channel3 Channel core to divided, retiming   core to quarter SS     1       1         327.6 to 327.6 1         326.5 to 326.5 -1.1        pass
u_channel3 Channel core to divided, retiming   core to quarter FF     1       1         196.2 to 196.2 1         204.9 to 204.9 +8.7        pass
========== =================================== =============== ====== ======= ========= ============== ========= ============== =========== ======

Every pair is within 100 ps.
