name,figure,value
vmb_channel,bench_accesses_per_cycle,3
vmb_channel,bench_advance_cycles,13.5
vmb_channel,bench_squash_cycles,0
vmb_channel,cell_area_um2,2241.38
vmb_channel,core_area_um2,3338.53
vmb_channel,die_area_um2,3592.8
vmb_channel,excepted_endpoints,4
vmb_channel,exceptions,7
vmb_channel,hold_slack_ns,0.00262
vmb_channel,max_delays_ns,0.444444
vmb_channel,period_ns,0.888889
vmb_channel,power_mw,4.81598
vmb_channel,setup_slack_ns,0.016355
vmb_channel,synth_cells,14008
vmb_channel,timed_endpoints,14283
vmb_channel,wire_length_um,62175.2
