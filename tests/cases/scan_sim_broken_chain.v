module vmb_channel (clk_core, core_rst_n, link_rst_n, scan_mode, scan_en, scan_in, scan_out, phy_rx_data,
  phy_rx_valid, phy_tx_data, phy_tx_valid, phy_clk, req_valid, req_ready, req_write, req_addr, req_data, req_cycle,
  req_tag, req_epoch, rsp_valid, rsp_ready, rsp_data, rsp_stamp, rsp_tag, rsp_epoch, rsp_error, cfg_valid,
  cfg_bank_enable, cfg_hash_seed, sq_valid, sq_cycle, half_phase, quarter_phase, link_up);
  input clk_core, core_rst_n, link_rst_n, scan_mode, scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  input [255:0] phy_rx_data;
  input phy_rx_valid;
  output [255:0] phy_tx_data;
  output phy_tx_valid, phy_clk;
  output req_valid, req_write, req_epoch;
  input req_ready;
  output [10:0] req_addr;
  output [55:0] req_data;
  output [7:0] req_cycle, req_tag;
  input rsp_valid, rsp_epoch, rsp_error;
  output rsp_ready;
  input [55:0] rsp_data;
  input [7:0] rsp_stamp, rsp_tag;
  output cfg_valid;
  output [7:0] cfg_bank_enable;
  output [15:0] cfg_hash_seed;
  input sq_valid;
  input [7:0] sq_cycle;
  output half_phase, quarter_phase, link_up;

  wire [2:0] q0, q1, q2, q3;

  // Chain 2 skips its middle flop, whose scan input is its own output.
  SDFHx1_ASAP7_75t_L c0_0 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(q0[0]));
  SDFHx1_ASAP7_75t_L c0_1 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(q0[0]), .QN(q0[1]));
  SDFHx1_ASAP7_75t_L c0_2 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(q0[1]), .QN(q0[2]));
  SDFHx1_ASAP7_75t_L c1_0 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(q1[0]));
  SDFHx1_ASAP7_75t_L c1_1 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(q1[0]), .QN(q1[1]));
  SDFHx1_ASAP7_75t_L c1_2 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(q1[1]), .QN(q1[2]));
  SDFHx1_ASAP7_75t_L c2_0 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(q2[0]));
  SDFHx1_ASAP7_75t_L c2_1 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(q2[1]), .QN(q2[1]));
  SDFHx1_ASAP7_75t_L c2_2 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(q2[0]), .QN(q2[2]));
  SDFHx1_ASAP7_75t_L c3_0 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(q3[0]));
  SDFHx1_ASAP7_75t_L c3_1 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(q3[0]), .QN(q3[1]));
  SDFHx1_ASAP7_75t_L c3_2 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(q3[1]), .QN(q3[2]));

  assign scan_out = {q3[2], q2[2], q1[2], q0[2]};
endmodule
