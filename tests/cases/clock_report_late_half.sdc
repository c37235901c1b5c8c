create_clock -name clk_core -period 888.889 [get_ports clk_core]
create_generated_clock -name clk_half -source [get_ports clk_core] -edges {1 2 5} [get_pins u_half_gate/GCLK]
set_case_analysis 0 [get_ports scan_mode]
