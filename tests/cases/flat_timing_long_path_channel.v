module vmb_channel (clk_core, scan_mode, data_in, data_out);
  input clk_core;
  input scan_mode;
  input data_in;
  output data_out;
  wire enable, enable_n, clk_half, clk_quarter, half_q;

  DFFHQNx1_ASAP7_75t_L \u_clock_gen/_1_  (.CLK(clk_core), .D(enable), .QN(enable_n));
  INVx1_ASAP7_75t_L \u_clock_gen/_2_  (.A(enable_n), .Y(enable));
  ICGx1_ASAP7_75t_L \u_clock_gen/u_half_gate/u_icg  (.CLK(clk_core), .ENA(enable), .SE(scan_mode), .GCLK(clk_half));
  ICGx1_ASAP7_75t_L \u_clock_gen/u_quarter_gate/u_icg  (.CLK(clk_core), .ENA(enable), .SE(scan_mode), .GCLK(clk_quarter));
  DFFHQNx1_ASAP7_75t_L \u_request_port/_1_  (.CLK(clk_half), .D(data_in), .QN(half_q));
  DFFHQNx1_ASAP7_75t_L \u_tx_gearbox/_1_  (.CLK(clk_quarter), .D(half_q), .QN(data_out));
endmodule
