// PHY receive register at the quarter rate and the half-rate choice of its two flits, flit 0 first.
module vmb_rx_gearbox
  import vmb_pkg::*;
(
  input  logic              clk_quarter,
  input  logic              link_reset_quarter,
  input  logic              quarter_edge,
  input  logic [PHY_W-1:0]  phy_rx_data,
  input  logic              phy_rx_valid,
  output logic [FLIT_W-1:0] flit,
  output logic              flit_valid
);

  logic [PHY_W-1:0] word;
  logic             word_valid;

  // PHY REGISTER
  always_ff @(posedge clk_quarter) begin
    word <= phy_rx_data;
    if (link_reset_quarter) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= phy_rx_valid;
    end
  end

  // FLIT CHOICE
  // The deframer's registers take flit 0 on the half edge in the middle of the quarter period and flit 1 on
  // the next quarter edge, while this register still holds the same word. No half-rate copy of the word is
  // kept, which saves a half period in the credit loop.
  assign flit = quarter_edge ? word[PHY_W-1:FLIT_W] : word[FLIT_W-1:0];
  assign flit_valid = word_valid;

endmodule
