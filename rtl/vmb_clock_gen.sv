// Divider count, gated half- and quarter-rate clocks, forwarded PHY clock and phase outputs of one channel.
module vmb_clock_gen (
  input  logic clk_core,
  input  logic link_reset,      // link reset, synchronized to clk_core, active high
  input  logic scan_mode,
  output logic clk_half,
  output logic clk_quarter,
  output logic phy_clk,
  output logic half_phase,      // the closing core edge of this cycle is a clk_half edge
  output logic quarter_phase    // the closing core edge of this cycle is a clk_quarter edge
);

  logic [1:0] count;
  logic       half_enable;
  logic       quarter_enable;
  logic       phy_clk_q;

  // DIVIDER COUNT
  // In reset the count holds 3, the last cycle of a quarter period, with both gates open, so that the
  // link domains are clocked at the core rate through the reset and the first quarter period after it is whole.
  always_ff @(posedge clk_core) begin
    if (link_reset) begin
      count <= 2'd3;
      half_enable <= 1'b1;
      quarter_enable <= 1'b1;
      phy_clk_q <= 1'b1;
    end else begin
      count <= count + 2'd1;
      half_enable <= !count[0];
      quarter_enable <= count == 2'd2;
      phy_clk_q <= count == 2'd3 || count == 2'd0;
    end
  end

  // GATES
  vmb_clock_gate u_half_gate (
    .clk        (clk_core),
    .enable     (half_enable),
    .test_enable(scan_mode),
    .gated_clk  (clk_half)
  );

  vmb_clock_gate u_quarter_gate (
    .clk        (clk_core),
    .enable     (quarter_enable),
    .test_enable(scan_mode),
    .gated_clk  (clk_quarter)
  );

  assign phy_clk = phy_clk_q;
  assign half_phase = half_enable;
  assign quarter_phase = quarter_enable;

endmodule
