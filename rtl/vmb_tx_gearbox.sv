// Pairs of half-rate flits into PHY words, and the quarter-rate capture of squash notices.
module vmb_tx_gearbox
  import vmb_pkg::*;
(
  input  logic               clk_half,
  input  logic               clk_quarter,
  input  logic               link_reset_quarter,
  input  logic               quarter_edge,
  input  logic [FLIT_W-1:0]  flit,
  input  logic               started,
  output logic [PHY_W-1:0]   phy_tx_data,
  output logic               phy_tx_valid,

  // SQUASH NOTICE
  input  logic               sq_valid,
  input  logic [CYCLE_W-1:0] sq_cycle,
  output logic               squash_valid,
  output logic [CYCLE_W-1:0] squash_cycle
);

  logic [FLIT_W-1:0] first_flit;

  // FLIT 0 HOLD
  always_ff @(posedge clk_half) begin
    if (!quarter_edge) begin
      first_flit <= flit;
    end
  end

  // PHY REGISTER
  // Flit 1 comes straight from the framer's CRC, one half period after the flit 0 hold was loaded.
  always_ff @(posedge clk_quarter) begin
    phy_tx_data <= {flit, first_flit};
    if (link_reset_quarter) begin
      phy_tx_valid <= 1'b0;
    end else begin
      phy_tx_valid <= started;
    end
  end

  // SQUASH NOTICE REGISTER
  always_ff @(posedge clk_quarter) begin
    if (link_reset_quarter) begin
      squash_valid <= 1'b0;
    end else begin
      squash_valid <= sq_valid;
    end
    squash_cycle <= sq_cycle;
  end

endmodule
