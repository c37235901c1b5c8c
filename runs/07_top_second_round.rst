Top placement after the second pipelining round
===============================================

The second round (ab4e0a9 to f807f8c) took depth out of the paths of record 06 without adding latency: flat
round-robin picks in the request crossbar, the response credit selected in the crossbar from its own grant register,
the queue payload loaded into the free entry without the enqueue term, a head flag per queue entry in place of the
per-bank head index, and the bank pair's wrap compare made from its replay-state copy in T4. No queue depth changed,
and the workload still prints 3.000.

Placement of f807f8c (2:1 outline, SS with 5% derates, ideal clocks), run from a clean checkout of that commit with the
placed channel's views::

    clock               period_ps     wns_ps     tns_ps  wns_pct  failing
    clk_core                888.9      -33.1    -9640.5     -3.7      880

    u_local_port -> u_local_queue                          -33.1    16
    g_bank[2].u_bank_pair -> g_bank[2].u_bank_pair         -33.1   134
    g_port[2].u_port_register -> g_port[0].u_request_queue -32.4     5
    u_local_port -> u_replay_control                       -31.6    11

============================= =========== ============ ======== ============ ============
Run                           WNS (ps)    TNS (ps)     Failing  Cells        Cell area
============================= =========== ============ ======== ============ ============
first round (06)              -128.1      -82,325.9    2,017    81,923       10,744 um2
second round                  -33.1       -9,640.5     880      79,791       10,580 um2
============================= =========== ============ ======== ============ ============

The top is now within 5% of the period at placement (3.7%), which is where the clock tree and timing repair take
over. The misses left are spread over the local port's T0 to queue path, the bank pairs' T4 and the port registers'
enqueue. Synthesis gives 75,680 cells with the 16 SRAMs, 69,568 without buffers and ties. Unchecked: hold, the clock
tree, routing.
