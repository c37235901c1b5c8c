module vmb_top (clk_core, scan_mode, ch0_phy_rx_valid, ch1_phy_rx_valid, ch2_phy_rx_valid, ch3_phy_rx_valid,
  ch0_phy_tx_valid, ch1_phy_tx_valid, ch2_phy_tx_valid, ch3_phy_tx_valid);
  input clk_core;
  input scan_mode;
  input ch0_phy_rx_valid, ch1_phy_rx_valid, ch2_phy_rx_valid, ch3_phy_rx_valid;
  output ch0_phy_tx_valid, ch1_phy_tx_valid, ch2_phy_tx_valid, ch3_phy_tx_valid;
  wire [3:0] launch;
  wire [3:0] slow;
  wire [3:0] captured;
  wire [24:0] chain;

  // One top register feeds channel 0 through a chain of 24 buffers, far longer than a core cycle allows here.
  DFFHQNx1_ASAP7_75t_L u_port_reg (.CLK(clk_core), .D(ch0_phy_rx_valid), .QN(chain[0]));
  BUFx2_ASAP7_75t_L u_slow_0 (.A(chain[0]), .Y(chain[1]));
  BUFx2_ASAP7_75t_L u_slow_1 (.A(chain[1]), .Y(chain[2]));
  BUFx2_ASAP7_75t_L u_slow_2 (.A(chain[2]), .Y(chain[3]));
  BUFx2_ASAP7_75t_L u_slow_3 (.A(chain[3]), .Y(chain[4]));
  BUFx2_ASAP7_75t_L u_slow_4 (.A(chain[4]), .Y(chain[5]));
  BUFx2_ASAP7_75t_L u_slow_5 (.A(chain[5]), .Y(chain[6]));
  BUFx2_ASAP7_75t_L u_slow_6 (.A(chain[6]), .Y(chain[7]));
  BUFx2_ASAP7_75t_L u_slow_7 (.A(chain[7]), .Y(chain[8]));
  BUFx2_ASAP7_75t_L u_slow_8 (.A(chain[8]), .Y(chain[9]));
  BUFx2_ASAP7_75t_L u_slow_9 (.A(chain[9]), .Y(chain[10]));
  BUFx2_ASAP7_75t_L u_slow_10 (.A(chain[10]), .Y(chain[11]));
  BUFx2_ASAP7_75t_L u_slow_11 (.A(chain[11]), .Y(chain[12]));
  BUFx2_ASAP7_75t_L u_slow_12 (.A(chain[12]), .Y(chain[13]));
  BUFx2_ASAP7_75t_L u_slow_13 (.A(chain[13]), .Y(chain[14]));
  BUFx2_ASAP7_75t_L u_slow_14 (.A(chain[14]), .Y(chain[15]));
  BUFx2_ASAP7_75t_L u_slow_15 (.A(chain[15]), .Y(chain[16]));
  BUFx2_ASAP7_75t_L u_slow_16 (.A(chain[16]), .Y(chain[17]));
  BUFx2_ASAP7_75t_L u_slow_17 (.A(chain[17]), .Y(chain[18]));
  BUFx2_ASAP7_75t_L u_slow_18 (.A(chain[18]), .Y(chain[19]));
  BUFx2_ASAP7_75t_L u_slow_19 (.A(chain[19]), .Y(chain[20]));
  BUFx2_ASAP7_75t_L u_slow_20 (.A(chain[20]), .Y(chain[21]));
  BUFx2_ASAP7_75t_L u_slow_21 (.A(chain[21]), .Y(chain[22]));
  BUFx2_ASAP7_75t_L u_slow_22 (.A(chain[22]), .Y(chain[23]));
  BUFx2_ASAP7_75t_L u_slow_23 (.A(chain[23]), .Y(chain[24]));

  vmb_channel u_channel0 (.clk_core(clk_core), .scan_mode(scan_mode), .data_in(chain[24]), .data_out(ch0_phy_tx_valid));
  vmb_channel u_channel1 (.clk_core(clk_core), .scan_mode(scan_mode), .data_in(ch1_phy_rx_valid), .data_out(ch1_phy_tx_valid));
  vmb_channel u_channel2 (.clk_core(clk_core), .scan_mode(scan_mode), .data_in(ch2_phy_rx_valid), .data_out(ch2_phy_tx_valid));
  vmb_channel u_channel3 (.clk_core(clk_core), .scan_mode(scan_mode), .data_in(ch3_phy_rx_valid), .data_out(ch3_phy_tx_valid));
endmodule
