create_clock -name clk_core -period 200 [get_ports clk_core]
set_case_analysis 0 [get_ports scan_mode]
set_input_delay -clock clk_core 0 [get_ports ch*_phy_rx_valid]
set_output_delay -clock clk_core 0 [get_ports ch*_phy_tx_valid]
