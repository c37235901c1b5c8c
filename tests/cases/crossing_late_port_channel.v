module vmb_channel (clk_core, scan_mode, req_in, sq_in, data_out, squash_out);
  input clk_core;
  input scan_mode;
  input req_in;
  input sq_in;
  output data_out;
  output squash_out;
  wire enable, enable_n, clk_half, clk_quarter, core_q, retimed_n, request_n;

  DFFHQNx1_ASAP7_75t_L \u_clock_gen/_1_  (.CLK(clk_core), .D(enable), .QN(enable_n));
  INVx1_ASAP7_75t_L \u_clock_gen/_2_  (.A(enable_n), .Y(enable));
  ICGx1_ASAP7_75t_L \u_clock_gen/u_half_gate/u_icg  (.CLK(clk_core), .ENA(enable), .SE(scan_mode), .GCLK(clk_half));
  ICGx1_ASAP7_75t_L \u_clock_gen/u_quarter_gate/u_icg  (.CLK(clk_core), .ENA(enable), .SE(scan_mode), .GCLK(clk_quarter));
  DFFHQNx1_ASAP7_75t_L \u_link_control/_1_  (.CLK(clk_core), .D(req_in), .QN(core_q));
  DFFHQNx1_ASAP7_75t_L \u_link_control/_2_  (.CLK(clk_half), .D(core_q), .QN(retimed_n));
  DFFHQNx1_ASAP7_75t_L \u_request_port/_1_  (.CLK(clk_half), .D(req_in), .QN(request_n));
  DFFHQNx1_ASAP7_75t_L \u_tx_gearbox/_1_  (.CLK(clk_quarter), .D(request_n), .QN(data_out));
  DFFHQNx1_ASAP7_75t_L \u_tx_gearbox/_2_  (.CLK(clk_quarter), .D(sq_in), .QN(squash_out));
endmodule
