create_clock -name clk_core -period 200 [get_ports clk_core]
set_case_analysis 0 [get_ports scan_mode]
set_input_delay -clock clk_core 0 [get_ports {ch1_phy_rx_valid ch2_phy_rx_valid ch3_phy_rx_valid}]
set_output_delay -clock clk_core 0 [get_ports ch*_phy_tx_valid]

# ch0_phy_rx_valid stands in for an asynchronous reset: no input delay, and a bound too short for its first register.
set_max_delay 2 -ignore_clock_latency -from [get_ports ch0_phy_rx_valid]
set_false_path -hold -from [get_ports ch0_phy_rx_valid]
