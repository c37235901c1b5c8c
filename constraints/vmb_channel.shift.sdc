# SCAN CLOCK
# In shift mode the top's clock mux drives the channel's clk_core pin from clk_scan.
create_clock -name clk_scan -period 5000 [get_ports clk_core]
set_clock_uncertainty -setup 107 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# MODE
# Shift mode: scan_mode high holds both divider gates open, so every flop runs on clk_scan. scan_en stays free, so
# that shift and capture paths are both timed.
set_case_analysis 1 [get_ports scan_mode]

# The timer passes no rising edge through an ICG whose SE is held at 1, which would leave every register behind the
# divider gates untimed. Their SE pins are taken as 0 instead. The CLK to GCLK arc is the same, and the divider
# enables are not constant, so every clk_scan edge reaches those registers as it does through the open gates.
set_case_analysis 0 [get_pins -hierarchical {*u_half_gate*/SE *u_quarter_gate*/SE}]

source [file join [file dirname [info script]] vmb_channel.electrical.sdc]

# PORTS
# The tester drives and strobes every port against clk_scan. It keeps 40% of the scan period (2,000 ps) each way.
source /opt/signoff/sdc.tcl
set scan_arrival [at_mean_arrival clk_scan]

set clocked_inputs [get_ports {core_rst_n scan_en scan_in* phy_rx_* req_ready rsp_valid rsp_data* rsp_stamp* rsp_tag*
  rsp_epoch rsp_error sq_*}]
set_input_delay {*}$scan_arrival -max 2000 $clocked_inputs
set_input_delay {*}$scan_arrival -min 0 $clocked_inputs

set_output_delay {*}$scan_arrival -max 2000 [all_outputs]
set_output_delay {*}$scan_arrival -min 0 [all_outputs]

# LINK RESET
# link_rst_n is asynchronous at the pin and enters a two-flop synchronizer. Bound its route to the first stage to half
# a core cycle, as in functional mode, and drop the hold check, because the synchronizer takes an edge at any time.
set_max_delay 444.444 -ignore_clock_latency -from [get_ports link_rst_n]
set_false_path -hold -from [get_ports link_rst_n]
