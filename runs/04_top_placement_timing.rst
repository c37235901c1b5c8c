Top placement timing
====================

The first complete placement of vmb_top (channels as placed abstracts with their SS views, 16 SRAMs, 64.6%
utilization, SS with 5% derates, ideal clocks) missed clk_core by 48% of the period::

    clock               period_ps     wns_ps     tns_ps  wns_pct  failing
    clk_core                888.9     -429.8  -801806.6    -48.4     3343

    u_local_queue -> g_port[3].u_port_register          -429.8     8
    u_replay_control -> u_local_port                    -422.7     1
    g_port[0].u_request_queue -> g_port[1].u_port_register -413.2  8
    g_bank[0].u_bank_pair -> g_bank[0].u_bank_pair      -386.5   204
    u_replay_control -> u_signature                     -282.5   528
    lf_req_valid -> u_local_port                        -275.8    83

Reading the paths by cause:

=========================== ========= =========== ======== ==================================================================
Cause                       Endpoints TNS (ps)    Worst    Chain
=========================== ========= =========== ======== ==================================================================
T2 arbitration              961       -320,923    -430     queue offers, three round-robin picks and the grant's return into
                                                           the queues and counters in one cycle: 41 cells, about 250 um
Bank pair T4                1,579     -299,797    -387     bank 0's classify logic placed about 135 um from its SRAMs,
                                                           pulled to the centre by the replay state and the crossbar
Replay control              625       -153,009    -423     the T0 cycle check through the advance decision to lf_req_ready,
                                                           and the same decision to 512 signature flops
Local port inputs           169       -27,949     -282     lf_req_* pins at the west end instead of the middle
=========================== ========= =========== ======== ==================================================================

The misses come from the RTL's single-cycle T2 and T4 and from the replay control's fan-out, not from the
placement's settings. The fix is RTL pipelining: a request and grant split of the arbitration, a copy of the replay
state in each bank pair loaded at the same edges, registered advance and ready conditions, per-bank initialization and
scrub counters, a registered local take, and registered lookup hashes. The flow fix is the local port's pins in the
middle of the north edge. These are planned and not yet run, so the top is not yet within 5% of the period.
