// Phase properties of a channel's clock generator after a link reset.
module clock_gen_phase (
  input logic clk_core,
  input logic link_reset
);

  logic clk_half;
  logic clk_quarter;
  logic phy_clk;
  logic half_phase;
  logic quarter_phase;
  logic started = 1'b0;
  logic [3:0] quarter_history = 4'b0;
  logic [3:0] running_history = 4'b0;
  logic phy_clk_last = 1'b0;
  logic half_last = 1'b0;

  vmb_clock_gen dut (
    .clk_core     (clk_core),
    .link_reset   (link_reset),
    .scan_mode    (1'b0),
    .clk_half     (clk_half),
    .clk_quarter  (clk_quarter),
    .phy_clk      (phy_clk),
    .half_phase   (half_phase),
    .quarter_phase(quarter_phase)
  );

  // RESET FIRST
  always @(*) begin
    if (!started) assume (link_reset);
  end

  // HISTORY
  always @(posedge clk_core) begin
    started <= 1'b1;
    quarter_history <= {quarter_history[2:0], quarter_phase};
    running_history <= {running_history[2:0], started && !link_reset};
    phy_clk_last <= phy_clk;
    half_last <= half_phase;
  end

  // PROPERTIES
  // The top's PHY multicycle paths need phy_clk to rise only at clk_quarter's edges, which come every fourth core edge,
  // and each quarter edge to be a half edge.
  always @(posedge clk_core) begin
    if (started && !link_reset) begin
      if (phy_clk && !phy_clk_last && running_history[0]) assert (quarter_history[0]);
      if (quarter_phase) assert (half_phase);
    end
    if (started && !link_reset && &running_history) begin
      assert (quarter_phase == quarter_history[3]);
      assert (quarter_phase || quarter_history[0] || quarter_history[1] || quarter_history[2]);
      assert (!quarter_phase || quarter_history[2:0] == 3'b000);
      assert (half_phase != half_last);
    end
  end

endmodule
