create_clock -name clk_core -period 888.889 [get_ports clk_core]
set_case_analysis 0 [get_ports scan_mode]
