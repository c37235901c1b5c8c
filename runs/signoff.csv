name,figure,value
vmb_channel,bench_accesses_per_cycle,3
vmb_channel,bench_advance_cycles,13.5
vmb_channel,bench_squash_cycles,0
vmb_channel,cell_area_um2,2064.99
vmb_channel,core_area_um2,3093.58
vmb_channel,die_area_um2,3338.53
vmb_channel,excepted_endpoints,4
vmb_channel,exceptions,8
vmb_channel,hold_slack_ns,0.003113
vmb_channel,max_delays_ns,0.444444
vmb_channel,period_ns,0.888889
vmb_channel,power_mw,3.10683
vmb_channel,setup_slack_ns,0.042762
vmb_channel,synth_cells,11989
vmb_channel,timed_endpoints,15367
vmb_channel,wire_length_um,62819.7
vmb_top,bench_accesses_per_cycle,3
vmb_top,bench_advance_cycles,13.5
vmb_top,bench_squash_cycles,0
vmb_top,cell_area_um2,12310.2
vmb_top,core_area_um2,51795.9
vmb_top,die_area_um2,52851.9
vmb_top,excepted_endpoints,4132
vmb_top,exceptions,11
vmb_top,hold_slack_ns,0.002144
vmb_top,max_delays_ns,0.888889
vmb_top,multicycles,7
vmb_top,own_power_mw,28.9945
vmb_top,period_ns,0.888889
vmb_top,power_mw,149.152
vmb_top,setup_slack_ns,0.007707
vmb_top,synth_cells,82969
vmb_top,timed_endpoints,76783
vmb_top,wire_length_um,786159
