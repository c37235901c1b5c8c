# CORE CLOCK
create_clock -name clk_core -period 888.889 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# DIVIDED CLOCKS
# Left out of the model: write_timing_model keeps only clocks that enter at a port, and drops the arcs of every
# register on a generated clock. clk_core then reaches the divided registers through the gates, and each port's arc
# counts from the clk_core pin, which is how the top times every transfer with a channel. The views flow reads this
# file a second time with ::views_capture_clocks set, to time each input against the clock that captures it, and
# raises the input's arcs by what that costs.
if {[info exists ::views_capture_clocks] && $::views_capture_clocks} {
  create_generated_clock -name clk_half -source [get_ports clk_core] -edges {1 2 5} \
    [get_pins -hierarchical *u_half_gate*/GCLK]
  set_clock_uncertainty -setup 53 [get_clocks clk_half]
  set_clock_uncertainty -hold 8 [get_clocks clk_half]

  create_generated_clock -name clk_quarter -source [get_ports clk_core] -edges {1 2 9} \
    [get_pins -hierarchical *u_quarter_gate*/GCLK]
  set_clock_uncertainty -setup 107 [get_clocks clk_quarter]
  set_clock_uncertainty -hold 8 [get_clocks clk_quarter]
}

# MODE
# Functional mode: scan_mode low lets the divider enables drive the gates, and scan_en low selects every flop's D input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The views carry no input driver, because write_timing_model would fold the clock port's driver into every arc.
set ::views_without_driver 1
source [file join [file dirname [info script]] vmb_channel.electrical.sdc]

# PORTS
# The arcs do not depend on these delays. They keep every port timed while the model is made.
set clocked_inputs [get_ports {core_rst_n scan_in* phy_rx_* req_ready rsp_valid rsp_data* rsp_stamp* rsp_tag* rsp_epoch
  rsp_error sq_*}]
set_input_delay -clock clk_core 0 $clocked_inputs
set_output_delay -clock clk_core 0 [all_outputs]

# LINK RESET
# link_rst_n is asynchronous at the pin and enters a two-flop synchronizer, as in the functional constraints.
set_max_delay 444.444 -ignore_clock_latency -from [get_ports link_rst_n]
set_false_path -hold -from [get_ports link_rst_n]

# INPUT TRANSITION
# Setup arcs are taken at the slowest edge that the top may drive into a data pin and hold arcs at a sharp edge, the
# worse case for each. The view gives every such pin this figure as its max_transition, so the top is repaired to it.
set ::views_input_transition 100
set_input_transition -max $::views_input_transition [concat $clocked_inputs [get_ports link_rst_n]]

# CLOCK TRANSITION
# The arcs from clk_core are taken at the edge that the channel's own constraints give the pin (a BUFx4 driver, 34 to
# 40 ps), and the view gives clk_core this figure as its max_transition, so the top is held to it. In run 11 the top
# drove the pins at up to 145 ps from a shared trunk, and the forwarded clock's arc, taken at a sharp edge, read 30 ps
# early against flat timing.
set ::views_clock_transition 40
set_input_transition $::views_clock_transition [get_ports clk_core]
