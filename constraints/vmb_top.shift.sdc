# SCAN CLOCK
create_clock -name clk_scan -period 5000 [get_ports clk_scan]
set_clock_uncertainty -setup 107 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# MODE
# Shift mode: scan_mode high selects clk_scan at the clock mux and holds every channel's divider gates open, so every
# flop runs on clk_scan. scan_en stays free, so that shift and capture paths are both timed.
set_case_analysis 1 [get_ports scan_mode]

# The timer passes no rising edge through an ICG whose SE is held at 1. Where the channels are read as netlists (flat
# timing), their divider gates' SE pins are therefore taken as 0, as in the channel's own shift constraints, so that
# clk_scan reaches the divided-clock registers. Read with the channels' timing views, the pins do not exist.
set divider_test_enables [get_pins -quiet -hierarchical {*u_half_gate*/SE *u_quarter_gate*/SE}]
if {[llength $divider_test_enables] > 0} {
  set_case_analysis 0 $divider_test_enables
}

source [file join [file dirname [info script]] vmb_top.electrical.sdc]

# PORTS
# The tester drives and strobes every port against clk_scan. It keeps 40% of the scan period (2,000 ps) each way.
source /opt/signoff/sdc.tcl
set scan_arrival [at_mean_arrival clk_scan]

set clocked_inputs [get_ports {scan_en scan_in* lf_req_valid lf_req_data* lf_rsp_ready cyc_advance ch*_phy_rx_*}]
set_input_delay {*}$scan_arrival -max 2000 $clocked_inputs
set_input_delay {*}$scan_arrival -min 0 $clocked_inputs

set_output_delay {*}$scan_arrival -max 2000 [all_outputs]
set_output_delay {*}$scan_arrival -min 0 [all_outputs]

# RESETS
# rst_core_n and link_rst_n are asynchronous at the pins and enter two-flop synchronizers, as in functional mode.
set_max_delay 888.889 -ignore_clock_latency -from [get_ports {rst_core_n link_rst_n*}]
set_false_path -hold -from [get_ports {rst_core_n link_rst_n*}]
