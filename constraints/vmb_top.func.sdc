# CORE CLOCK
create_clock -name clk_core -period 888.889 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# MODE
# Functional mode: scan_mode low selects clk_core at the clock mux and lets each channel's divider enables drive its
# gates, and scan_en low selects every flop's D input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# FORWARDED PHY CLOCKS
# Each lane's phy_clk is a register of its channel's divider count on clk_core, high for two core cycles and rising
# with that channel's clk_quarter.
foreach lane {0 1 2 3} {
  create_generated_clock -name clk_quarter_fwd$lane -source [get_ports clk_core] -edges {1 5 9} \
    [get_ports ch${lane}_phy_clk]
  set_clock_uncertainty -setup 107 [get_clocks clk_quarter_fwd$lane]
  set_clock_uncertainty -hold 8 [get_clocks clk_quarter_fwd$lane]
}

source [file join [file dirname [info script]] vmb_top.electrical.sdc]

# PHY LANES
# Pin timing against each lane's forwarded clock as it leaves the die, because the PHY abuts the block.
foreach lane {0 1 2 3} {
  set_input_delay -clock clk_quarter_fwd$lane -max 1420 [get_ports ch${lane}_phy_rx_*]
  set_input_delay -clock clk_quarter_fwd$lane -min 0 [get_ports ch${lane}_phy_rx_*]
  set_output_delay -clock clk_quarter_fwd$lane -max 1420 [get_ports ch${lane}_phy_tx_*]
  set_output_delay -clock clk_quarter_fwd$lane -min 0 [get_ports ch${lane}_phy_tx_*]

  # The channel's timing view relates its PHY pins to clk_core, but inside the channel they meet clk_quarter
  # registers, whose gate opens in the same divider state that raises phy_clk. A received word therefore has four
  # core cycles from its forwarded edge, and is held at the same edge. The phase relation is proved in
  # formal/clock_gen_phase.sv.
  set_multicycle_path -setup 4 -end -from [get_ports ch${lane}_phy_rx_*]
  set_multicycle_path -hold 3 -end -from [get_ports ch${lane}_phy_rx_*]

  # A transmitted word leaves a clk_quarter register at the core edge that raises phy_clk, so the PHY takes it at
  # the next forwarded edge, four core cycles later, and holds it at the same edge.
  set_multicycle_path -setup 4 -start -to [get_ports ch${lane}_phy_tx_*]
  set_multicycle_path -hold 3 -start -to [get_ports ch${lane}_phy_tx_*]
}

# LOCAL FABRIC PORT AND CYCLE ADVANCE
# The cluster's registers are balanced to ours, so the budgets count from the mean clock arrival at our registers.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]

set local_inputs [get_ports {lf_req_valid lf_req_data* lf_rsp_ready}]
set_input_delay {*}$core_arrival -max 490 $local_inputs
set_input_delay {*}$core_arrival -min 0 $local_inputs

set local_outputs [get_ports {lf_req_ready lf_rsp_valid lf_rsp_data* lf_squash}]
set_output_delay {*}$core_arrival -max 490 $local_outputs
set_output_delay {*}$core_arrival -min 0 $local_outputs

set_input_delay {*}$core_arrival -max 445 [get_ports cyc_advance]
set_input_delay {*}$core_arrival -min 0 [get_ports cyc_advance]

# SCAN PORTS
# The chains carry no data in functional mode. Their ports get 40% of the core cycle so that every port stays timed.
set_input_delay {*}$core_arrival -max 355.556 [get_ports scan_in*]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_in*]
set_output_delay {*}$core_arrival -max 355.556 [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0 [get_ports scan_out*]

# RESETS
# rst_core_n and link_rst_n are asynchronous at the pins and enter two-flop synchronizers on clk_core, at the top and
# in each channel. Bound each route to the first stage to one core cycle and drop the hold check, because a
# synchronizer takes an edge at any time.
set_max_delay 888.889 -ignore_clock_latency -from [get_ports {rst_core_n link_rst_n*}]
set_false_path -hold -from [get_ports {rst_core_n link_rst_n*}]
