module vmb_top (clk_core, clk_scan, rst_core_n, link_rst_n, scan_mode, scan_en, scan_in, scan_out, lf_req_valid,
  lf_req_ready, lf_req_data, lf_rsp_valid, lf_rsp_ready, lf_rsp_data, lf_squash, cyc_advance,
  ch0_phy_rx_data, ch0_phy_rx_valid, ch0_phy_tx_data, ch0_phy_tx_valid, ch0_phy_clk,
  ch1_phy_rx_data, ch1_phy_rx_valid, ch1_phy_tx_data, ch1_phy_tx_valid, ch1_phy_clk,
  ch2_phy_rx_data, ch2_phy_rx_valid, ch2_phy_tx_data, ch2_phy_tx_valid, ch2_phy_clk,
  ch3_phy_rx_data, ch3_phy_rx_valid, ch3_phy_tx_data, ch3_phy_tx_valid, ch3_phy_clk);
  input clk_core, clk_scan, rst_core_n, scan_mode, scan_en, lf_req_valid, lf_rsp_ready, cyc_advance;
  input [3:0] link_rst_n;
  input [23:0] scan_in;
  output [23:0] scan_out;
  input [127:0] lf_req_data;
  output lf_req_ready, lf_rsp_valid, lf_squash;
  output [127:0] lf_rsp_data;
  input [255:0] ch0_phy_rx_data;
  input ch0_phy_rx_valid;
  output [255:0] ch0_phy_tx_data;
  output ch0_phy_tx_valid, ch0_phy_clk;
  input [255:0] ch1_phy_rx_data;
  input ch1_phy_rx_valid;
  output [255:0] ch1_phy_tx_data;
  output ch1_phy_tx_valid, ch1_phy_clk;
  input [255:0] ch2_phy_rx_data;
  input ch2_phy_rx_valid;
  output [255:0] ch2_phy_tx_data;
  output ch2_phy_tx_valid, ch2_phy_clk;
  input [255:0] ch3_phy_rx_data;
  input ch3_phy_rx_valid;
  output [255:0] ch3_phy_tx_data;
  output ch3_phy_tx_valid, ch3_phy_clk;

  wire [7:0] own;
  wire [3:0] into0, out0;
  wire [3:0] into1, out1;
  wire [3:0] into2, out2;
  wire [3:0] into3, out3;

  // Own chains of one flop each
  SDFHx1_ASAP7_75t_R t0 (.CLK(clk_scan), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(own[0]));
  SDFHx1_ASAP7_75t_R t1 (.CLK(clk_scan), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(own[1]));
  SDFHx1_ASAP7_75t_R t2 (.CLK(clk_scan), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(own[2]));
  SDFHx1_ASAP7_75t_R t3 (.CLK(clk_scan), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(own[3]));
  SDFHx1_ASAP7_75t_R t4 (.CLK(clk_scan), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(own[4]));
  SDFHx1_ASAP7_75t_R t5 (.CLK(clk_scan), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(own[5]));
  SDFHx1_ASAP7_75t_R t6 (.CLK(clk_scan), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(own[6]));
  SDFHx1_ASAP7_75t_R t7 (.CLK(clk_scan), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(own[7]));
  assign scan_out[7:0] = own;

  // Lane 0 enters through an inverter and a buffer; lane 1 has scan_in[13] and scan_in[14] crossed.
  INVx1_ASAP7_75t_R into_inverter (.A(scan_in[8]), .Y(into0[0]));
  BUFx2_ASAP7_75t_R out_buffer (.A(out0[0]), .Y(scan_out[8]));
  assign into0[3:1] = scan_in[11:9];
  assign scan_out[11:9] = out0[3:1];
  assign into1 = {scan_in[15], scan_in[13], scan_in[14], scan_in[12]};
  assign into2 = scan_in[19:16];
  assign into3 = scan_in[23:20];
  assign scan_out[23:12] = {out3, out2, out1};

  vmb_channel u_channel0 (.clk_core(clk_scan), .scan_en(scan_en),
    .scan_in({into0[3], into0[2], into0[1], into0[0]}), .scan_out({out0[3], out0[2], out0[1], out0[0]}));
  vmb_channel u_channel1 (.clk_core(clk_scan), .scan_en(scan_en),
    .scan_in({into1[3], into1[2], into1[1], into1[0]}), .scan_out({out1[3], out1[2], out1[1], out1[0]}));
  vmb_channel u_channel2 (.clk_core(clk_scan), .scan_en(scan_en),
    .scan_in({into2[3], into2[2], into2[1], into2[0]}), .scan_out({out2[3], out2[2], out2[1], out2[0]}));
  vmb_channel u_channel3 (.clk_core(clk_scan), .scan_en(scan_en),
    .scan_in({into3[3], into3[2], into3[1], into3[0]}), .scan_out({out3[3], out3[2], out3[1], out3[0]}));
endmodule

module vmb_channel (clk_core, scan_en, scan_in, scan_out);
  input clk_core, scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;

  wire [3:0] first, second;

  SDFHx1_ASAP7_75t_R c0_0 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(first[0]));
  SDFHx1_ASAP7_75t_R c0_1 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(first[0]), .QN(second[0]));
  SDFHx1_ASAP7_75t_R c1_0 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(first[1]));
  SDFHx1_ASAP7_75t_R c1_1 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(first[1]), .QN(second[1]));
  SDFHx1_ASAP7_75t_R c2_0 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(first[2]));
  SDFHx1_ASAP7_75t_R c2_1 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(first[2]), .QN(second[2]));
  SDFHx1_ASAP7_75t_R c3_0 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(first[3]));
  SDFHx1_ASAP7_75t_R c3_1 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(first[3]), .QN(second[3]));
  assign scan_out = second;
endmodule
