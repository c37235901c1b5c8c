.. Written by make register-activity ACTIVITY_REVISION=ec3a483 (scripts/register_activity.py) in a checkout of c02d423 with uncommitted changes, from the rtl/ of commit ec3a483.

Register activity of the workload run
=====================================

Release 1.0 clocks every flop at every edge of its domain and holds a value through a recirculating mux. The
table gives, for each register group of the top and the channel, how often it is loaded and how often its value
changes in the workload run, from which the groups to be clock gated are chosen.

The figures come from a VCD of the bench's workload run (``+test=workload +period_ns=0.88889``), built by
Verilator with tracing limited to the signals below. The run ended on BENCH PASS with accesses_per_cycle 3.000,
advance_cycles 13.5, squash_cycles 0.0. Counting starts at the first ``clk_tree`` edge at which the core reset
is released and all four links are up (24.420 ns) and goes on to the end of the run (7062.708 ns), 7927 edges of
``clk_tree`` in all.

Edges are the rising edges of the group's clock in the window. Enabled is the fraction of those edges at which
the enable shown was true before the edge, and changed is the fraction at which the group's value changed. Where
release 1.0 loads a group at every edge, the enable shown is the condition that a gate would use (the stage's
valid), and an enable of 1 means that the group has no load condition. Queue groups are counted per entry, with
the mean and maximum over every entry of every instance, and i in an enable is the entry number. Flops are per
entry.

=================================  ====================================  =====  ===========  =====  ==============================  ============  ============  ===========  ============  ===========
Group                              Instances                             Flops  Clock        Edges  Enable                          Loads in 1.0  Enabled mean  Enabled max  Changed mean  Changed max
=================================  ====================================  =====  ===========  =====  ==============================  ============  ============  ===========  ============  ===========
Channel request queue payload      ``g_port*.u_request_queue`` (4 x 8)   76     clk_core     7927   ``free_slot[i]``                enable        0.125         0.320        0.100         0.232
Local request queue payload        ``u_local_queue`` (1 x 14)            82     clk_core     7927   ``free_slot[i]``                enable        0.071         0.218        0.069         0.179
Channel response queue word        ``g_port*.u_response_queue`` (4 x 8)  64     clk_core     7927   ``fill_entry[i]``               enable        0.058         0.058        0.042         0.045
Channel response queue tag fields  ``g_port*.u_response_queue`` (4 x 8)  10     clk_core     7927   ``note_entry[i]``               enable        0.058         0.058        0.058         0.058
Local response queue word          ``u_local_response_queue`` (1 x 8)    64     clk_core     7927   ``fill_entry[i]``               enable        0.115         0.115        0.068         0.070
Local response queue tag fields    ``u_local_response_queue`` (1 x 8)    10     clk_core     7927   ``note_entry[i]``               enable        0.115         0.115        0.115         0.115
Bank pair T4 group                 ``g_bank*.u_bank_pair`` (8)           75     clk_core     7927   ``t3_valid``                    every edge    0.407         0.417        0.716         0.734
Bank pair response                 ``g_bank*.u_bank_pair`` (8)           64     clk_core     7927   ``t4_valid``                    every edge    0.407         0.417        0.345         0.354
Bank pair replay state copy        ``g_bank*.u_bank_pair`` (8)           64     clk_core     7927   ``1``                           every edge    1.000         1.000        0.001         0.001
Local port T0                      ``u_local_port`` (1)                  84     clk_core     7927   ``lf_req_ready``                enable        0.958         0.958        0.958         0.958
Local port T1                      ``u_local_port`` (1)                  84     clk_core     7927   ``t0_valid``                    every edge    0.919         0.919        0.958         0.958
Local port output word             ``u_local_port`` (1)                  74     clk_core     7927   ``output_free``                 enable        1.000         1.000        0.925         0.925
Local port skid word               ``u_local_port`` (1)                  74     clk_core     7927   ``!skid_valid``                 enable        1.000         1.000        0.925         0.925
Signature T2 hashes                ``u_signature`` (1 x 4)               16     clk_core     7927   ``lookup[i]``                   every edge    0.221         0.227        0.461         0.462
Channel-port T0                    ``g_port*.u_port_register`` (4)       85     clk_core     7927   ``capture``                     enable        0.464         0.464        0.464         0.464
Channel-port configuration         ``g_port*.u_port_register`` (4)       24     clk_core     7927   ``half_edge && cfg_valid``      enable        < 0.001       < 0.001      < 0.001       < 0.001
Replay control ranges              ``u_replay_control`` (1)              64     clk_core     7927   ``1``                           every edge    1.000         1.000        0.001         0.001
RX queue entry                     ``u_channel*.u_rx_queue`` (4 x 11)    84     clk_half     3963   ``push && write_pointer == i``  enable        0.039         0.062        0.039         0.062
TX queue entry                     ``u_channel*.u_tx_queue`` (4 x 12)    73     clk_half     3963   ``push && write_pointer == i``  enable        0.077         0.077        0.077         0.077
TX input register                  ``u_channel*.u_tx_queue`` (4)         74     clk_half     3963   ``rsp_valid``                   every edge    0.929         0.929        0.929         0.929
Request port register              ``u_channel*.u_request_port`` (4)     84     clk_half     3963   ``load``                        enable        0.998         0.999        0.930         0.931
Configuration register             ``u_channel*.u_config_extract`` (4)   24     clk_half     3963   ``config_valid``                enable        < 0.001       < 0.001      < 0.001       < 0.001
RX gearbox PHY word                ``u_channel*.u_rx_gearbox`` (4)       256    clk_quarter  1981   ``phy_rx_valid``                every edge    0.999         0.999        0.938         0.938
TX gearbox flit 0 hold             ``u_channel*.u_tx_gearbox`` (4)       128    clk_half     3963   ``!quarter_edge``               enable        0.500         0.500        0.467         0.468
TX gearbox PHY word                ``u_channel*.u_tx_gearbox`` (4)       256    clk_quarter  1981   ``started``                     every edge    1.000         1.000        0.935         0.935
=================================  ====================================  =====  ===========  =====  ==============================  ============  ============  ===========  ============  ===========
