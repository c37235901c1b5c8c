# CORE CLOCK
create_clock -name clk_core -period 888.889 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# FORWARDED CLOCKS
# Left undefined for the timing views, as in the channel's: write_timing_model keeps only clocks that enter at a port,
# so each PHY port's arc counts from the clk_core pin.

# MODE
# Functional mode: scan_mode low selects clk_core at the clock mux, and scan_en low selects every flop's D input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# LOADS
# The views carry no input driver, because write_timing_model would fold the clock port's driver into every arc.
set_load 4 [all_outputs]
set_load 10 [get_ports ch*_phy_clk]

# PORTS
# The arcs do not depend on these delays. They keep every port timed while the model is made.
set clocked_inputs [get_ports {lf_req_valid lf_req_data* lf_rsp_ready cyc_advance scan_in* ch*_phy_rx_*}]
set_input_delay -clock clk_core 0 $clocked_inputs
set_output_delay -clock clk_core 0 [all_outputs]

# RESETS
# rst_core_n and link_rst_n are asynchronous at the pins and enter two-flop synchronizers, as in functional mode.
set_max_delay 888.889 -ignore_clock_latency -from [get_ports {rst_core_n link_rst_n*}]
set_false_path -hold -from [get_ports {rst_core_n link_rst_n*}]

# CLOCK TRANSITION
# The arcs from clk_core are taken at the edge that the top's own constraints give the pin (a BUFx4 driver, about
# 28 ps), rounded up, and the view gives clk_core this figure as its max_transition, which the cluster must meet.
set ::views_clock_transition 40
set_input_transition $::views_clock_transition [get_ports clk_core]
