# SYNTHESIS
set design vmb_channel
set blackboxes {}
set clock_period 888.9
set block_lefs {}
set block_liberty {}

# FLOORPLAN
# The square outline was fixed at the revision 1.1 RTL freeze, from the starting utilization of 62%.
set utilization 0.62
set die_width 57.78
set die_height 57.78
set core_margin_sites 20
set core_margin_rows 4
set pin_layer M5
set north_pin_groups {
  {req_valid req_ready req_write req_addr* req_data* req_cycle* req_tag* req_epoch}
  {cfg_valid cfg_bank_enable* cfg_hash_seed*}
  {half_phase quarter_phase link_up}
  {clk_core core_rst_n link_rst_n scan_mode scan_en scan_in* scan_out*}
  {sq_valid sq_cycle*}
  {rsp_valid rsp_ready rsp_data* rsp_stamp* rsp_tag* rsp_epoch rsp_error}
}
set phy_band_fraction 0.25
set phy_band_density 55
set tap_distance 25

# POWER GRID
# M5 straps at half the kit's pitch: the drop is mostly along the M1 and M2 rails between them.
set m5_strap_pitch 2.7
set m5_strap_offset 0.3
set m6_strap_pitch 5.4
set m6_strap_offset 0.513

# PLACEMENT
set place_density 0.70
set max_displacement {30 50}
set case_analysis_ports {scan_mode}

# HOLD
# The PHY transmit outputs take 25 ps of hold uncertainty in the repair at FF, where the constraints give 8, so that
# they still hold at SS and in the top, behind its port buffers (see hold.tcl).
set phy_output_hold_margin 25
set forward_hold_margin 20
