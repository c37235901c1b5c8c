# CORE CLOCK
create_clock -name clk_core -period 888.889 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# DIVIDED CLOCKS
# Each gate opens for one core cycle in two (four), so its output is a core-width pulse that rises on every second
# (fourth) core edge. Both are defined on the ICG output pins, which pass only the CLK arc, so their latency follows
# the core tree and never the enable registers.
create_generated_clock -name clk_half -source [get_ports clk_core] -edges {1 2 5} \
  [get_pins -hierarchical *u_half_gate*/GCLK]
set_clock_uncertainty -setup 53 [get_clocks clk_half]
set_clock_uncertainty -hold 8 [get_clocks clk_half]

create_generated_clock -name clk_quarter -source [get_ports clk_core] -edges {1 2 9} \
  [get_pins -hierarchical *u_quarter_gate*/GCLK]
set_clock_uncertainty -setup 107 [get_clocks clk_quarter]
set_clock_uncertainty -hold 8 [get_clocks clk_quarter]

# FORWARDED PHY CLOCK
# phy_clk is a register of the divider count, high for two core cycles and rising with clk_quarter.
create_generated_clock -name clk_quarter_fwd -source [get_ports clk_core] -edges {1 5 9} [get_ports phy_clk]
set_clock_uncertainty -setup 107 [get_clocks clk_quarter_fwd]
set_clock_uncertainty -hold 8 [get_clocks clk_quarter_fwd]

# MODE
# Functional mode: scan_mode low lets the divider enables drive the gates, and scan_en low selects every flop's D input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] vmb_channel.electrical.sdc]

# PHY RECEIVE AND TRANSMIT
# Pin timing against the forwarded clock as it leaves phy_clk, because the PHY abuts the channel and clocks its
# fabric side from that pin.
set_input_delay -clock clk_quarter_fwd -max 1420 [get_ports phy_rx_*]
set_input_delay -clock clk_quarter_fwd -min 0 [get_ports phy_rx_*]
set_output_delay -clock clk_quarter_fwd -max 1420 [get_ports phy_tx_*]
set_output_delay -clock clk_quarter_fwd -min 0 [get_ports phy_tx_*]

# NORTH PORTS
# Every transfer with the top is a single core cycle: the top samples half-rate outputs one core edge after the
# half edge that launched them, and launches half- and quarter-rate inputs one core edge before the divided edge that
# takes them. The budgets therefore count against clk_core from the mean arrival at the channel's registers, which
# the top's tree matches at its own port registers. The top keeps 40% of the cycle (355.6 ps) for its port register,
# the band wiring and the phase-qualified capture, and the channel keeps the rest less uncertainty (506.3 ps).
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]

set north_inputs [get_ports {req_ready rsp_valid rsp_data* rsp_stamp* rsp_tag* rsp_epoch rsp_error sq_*}]
set_input_delay {*}$core_arrival -max 355.556 $north_inputs
set_input_delay {*}$core_arrival -min 0 $north_inputs

set north_outputs [get_ports {req_valid req_write req_addr* req_data* req_cycle* req_tag* req_epoch rsp_ready cfg_*}]
set_output_delay {*}$core_arrival -max 355.556 $north_outputs
set_output_delay {*}$core_arrival -min 0 $north_outputs

# The top fans half_phase and quarter_phase out to the enables of every phase-qualified port register, and link_up
# to each channel's request and response gating, so the top keeps 60% (533.3 ps) of these registered outputs.
set status_outputs [get_ports {half_phase quarter_phase link_up}]
set_output_delay {*}$core_arrival -max 533.333 $status_outputs
set_output_delay {*}$core_arrival -min 0 $status_outputs

# core_rst_n leaves the top's reset synchronizer and crosses the whole top before it reaches a channel, so the top
# keeps 60% of the cycle here too.
set_input_delay {*}$core_arrival -max 533.333 [get_ports core_rst_n]
set_input_delay {*}$core_arrival -min 0 [get_ports core_rst_n]

# SCAN PORTS
# The chains carry no data in functional mode. Their ports get the north budget so that every port stays timed.
set_input_delay {*}$core_arrival -max 355.556 [get_ports scan_in*]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_in*]
set_output_delay {*}$core_arrival -max 355.556 [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0 [get_ports scan_out*]

# LINK RESET
# link_rst_n is asynchronous at the pin and enters a two-flop synchronizer. Bound its route to the first stage to half
# a core cycle, so that the top can spend the other half, and drop the hold check, because the synchronizer takes an
# edge at any time.
set_max_delay 444.444 -ignore_clock_latency -from [get_ports link_rst_n]
set_false_path -hold -from [get_ports link_rst_n]
