module vmb_top (clk_core, scan_mode, ch0_phy_rx_valid, ch1_phy_rx_valid, ch2_phy_rx_valid, ch3_phy_rx_valid,
  ch0_phy_tx_valid, ch1_phy_tx_valid, ch2_phy_tx_valid, ch3_phy_tx_valid, ch0_phy_tx_data, ch1_phy_tx_data,
  ch2_phy_tx_data, ch3_phy_tx_data);
  input clk_core;
  input scan_mode;
  input ch0_phy_rx_valid, ch1_phy_rx_valid, ch2_phy_rx_valid, ch3_phy_rx_valid;
  output ch0_phy_tx_valid, ch1_phy_tx_valid, ch2_phy_tx_valid, ch3_phy_tx_valid;
  output ch0_phy_tx_data, ch1_phy_tx_data, ch2_phy_tx_data, ch3_phy_tx_data;
  wire [3:0] request;
  wire [3:0] squash;
  wire [12:0] late;

  // Channel 2's port register is clocked through twelve buffers, far behind the channel's half-rate register.
  assign late[0] = clk_core;
  BUFx2_ASAP7_75t_L u_late_0 (.A(late[0]), .Y(late[1]));
  BUFx2_ASAP7_75t_L u_late_1 (.A(late[1]), .Y(late[2]));
  BUFx2_ASAP7_75t_L u_late_2 (.A(late[2]), .Y(late[3]));
  BUFx2_ASAP7_75t_L u_late_3 (.A(late[3]), .Y(late[4]));
  BUFx2_ASAP7_75t_L u_late_4 (.A(late[4]), .Y(late[5]));
  BUFx2_ASAP7_75t_L u_late_5 (.A(late[5]), .Y(late[6]));
  BUFx2_ASAP7_75t_L u_late_6 (.A(late[6]), .Y(late[7]));
  BUFx2_ASAP7_75t_L u_late_7 (.A(late[7]), .Y(late[8]));
  BUFx2_ASAP7_75t_L u_late_8 (.A(late[8]), .Y(late[9]));
  BUFx2_ASAP7_75t_L u_late_9 (.A(late[9]), .Y(late[10]));
  BUFx2_ASAP7_75t_L u_late_10 (.A(late[10]), .Y(late[11]));
  BUFx2_ASAP7_75t_L u_late_11 (.A(late[11]), .Y(late[12]));

  DFFHQNx1_ASAP7_75t_L u_port_reg0 (.CLK(clk_core), .D(ch0_phy_rx_valid), .QN(request[0]));
  DFFHQNx1_ASAP7_75t_L u_port_reg1 (.CLK(clk_core), .D(ch1_phy_rx_valid), .QN(request[1]));
  DFFHQNx1_ASAP7_75t_L u_port_reg2 (.CLK(late[12]), .D(ch2_phy_rx_valid), .QN(request[2]));
  DFFHQNx1_ASAP7_75t_L u_port_reg3 (.CLK(clk_core), .D(ch3_phy_rx_valid), .QN(request[3]));
  DFFHQNx1_ASAP7_75t_L u_squash_reg0 (.CLK(clk_core), .D(ch0_phy_rx_valid), .QN(squash[0]));
  DFFHQNx1_ASAP7_75t_L u_squash_reg1 (.CLK(clk_core), .D(ch1_phy_rx_valid), .QN(squash[1]));
  DFFHQNx1_ASAP7_75t_L u_squash_reg2 (.CLK(clk_core), .D(ch2_phy_rx_valid), .QN(squash[2]));
  DFFHQNx1_ASAP7_75t_L u_squash_reg3 (.CLK(clk_core), .D(ch3_phy_rx_valid), .QN(squash[3]));

  vmb_channel u_channel0 (.clk_core(clk_core), .scan_mode(scan_mode), .req_in(request[0]), .sq_in(squash[0]),
    .data_out(ch0_phy_tx_valid), .squash_out(ch0_phy_tx_data));
  vmb_channel u_channel1 (.clk_core(clk_core), .scan_mode(scan_mode), .req_in(request[1]), .sq_in(squash[1]),
    .data_out(ch1_phy_tx_valid), .squash_out(ch1_phy_tx_data));
  vmb_channel u_channel2 (.clk_core(clk_core), .scan_mode(scan_mode), .req_in(request[2]), .sq_in(squash[2]),
    .data_out(ch2_phy_tx_valid), .squash_out(ch2_phy_tx_data));
  vmb_channel u_channel3 (.clk_core(clk_core), .scan_mode(scan_mode), .req_in(request[3]), .sq_in(squash[3]),
    .data_out(ch3_phy_tx_valid), .squash_out(ch3_phy_tx_data));
endmodule
