module vmb_channel (clk_core, scan_mode, data_in, data_out);
  input clk_core;
  input scan_mode;
  input data_in;
  output data_out;
  wire enable_n, enable, clk_half, core_q, half_q;
  wire [12:0] late;

  DFFHQNx1_ASAP7_75t_L u_enable (.CLK(clk_core), .D(enable), .QN(enable_n));
  INVx1_ASAP7_75t_L u_enable_inv (.A(enable_n), .Y(enable));
  ICGx1_ASAP7_75t_L u_half_gate (.CLK(clk_core), .ENA(enable), .SE(scan_mode), .GCLK(clk_half));
  DFFHQNx1_ASAP7_75t_L u_core_reg (.CLK(clk_core), .D(data_in), .QN(core_q));

  assign late[0] = clk_half;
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
  DFFHQNx1_ASAP7_75t_L u_half_reg (.CLK(late[12]), .D(core_q), .QN(half_q));
  DFFHQNx1_ASAP7_75t_L u_out_reg (.CLK(clk_half), .D(half_q), .QN(data_out));
endmodule
