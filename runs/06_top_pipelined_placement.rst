Top placement after pipelining
==============================

The top's RTL was pipelined after record 04 (commits 60a3669 to 84088ed, merged at 5e6280a, queues 14, 8 and 8 at
7085807): every request queue registers its per-bank offer from its next state and frees a granted entry one edge after
the grant, each bank pair keeps its own copy of the replay state and its own initialization and scrubber counters, the
replay control's drain and ready conditions come from registers, lf_req_valid drives only the T0 valid, lf_rsp has a
skid register, and the lookup hashes are registered in T1. Synthesis grew from 68,301 to 76,502 cells.

Placement of that RTL with the 2:1 outline (flow 0141fd8, 321 x 162 um, SS with 5% derates, ideal clocks)::

    clock               period_ps     wns_ps     tns_ps  wns_pct  failing
    clk_core                888.9     -128.1   -82325.9    -14.4     2017

    g_port[3].u_request_queue -> g_port[0].u_request_queue    -128.1    9
    g_port[3].u_request_queue -> u_request_crossbar           -104.5   58
    u_replay_control -> g_bank[2].u_bank_pair                 -103.0    8
    g_port[2].u_port_register -> g_port[2].u_request_queue    -100.7   31
    u_local_port -> u_local_queue                              -94.6   48

The same RTL on the earlier outline (flow 7085807) gave -115.9 ps on 2,126 endpoints. The remaining misses are still
logic depth: the worst path runs from a request queue's registered offer through the crossbar's channel pick and accept
and back into every queue's ordering state, 35 cells in 967 ps. The bank pairs' copies of the replay state are loaded
from the replay control's next state, which is the longest input to them.

============================ =========== ============ ======== ============ ============
Run                          WNS (ps)    TNS (ps)     Failing  Cells        Cell area
============================ =========== ============ ======== ============ ============
before pipelining (04)       -422.5      -647,224.8   3,083    65,680       8,699 um2
pipelined, 7085807 outline   -115.9      -82,398.1    2,126    -            -
pipelined, 2:1 outline       -128.1      -82,325.9    2,017    81,923       10,744 um2
============================ =========== ============ ======== ============ ============

The top is not yet within 5% of the period (44 ps). Unchecked: hold, clock tree, routing.
