// Stand-in top whose local-port ready comes from a register that no reset reaches.
module vmb_top
  import vmb_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  clk_scan,
  input  logic                  rst_core_n,
  input  logic [CHANNELS-1:0]   link_rst_n,
  input  logic                  scan_mode,
  input  logic                  scan_en,
  input  logic [SCAN_PORTS-1:0] scan_in,
  output logic [SCAN_PORTS-1:0] scan_out,
  input  logic                  lf_req_valid,
  output logic                  lf_req_ready,
  input  logic [127:0]          lf_req_data,
  output logic                  lf_rsp_valid,
  input  logic                  lf_rsp_ready,
  output logic [127:0]          lf_rsp_data,
  output logic                  lf_squash,
  input  logic                  cyc_advance,
  input  logic [PHY_W-1:0]      ch0_phy_rx_data,
  input  logic                  ch0_phy_rx_valid,
  output logic [PHY_W-1:0]      ch0_phy_tx_data,
  output logic                  ch0_phy_tx_valid,
  output logic                  ch0_phy_clk,
  input  logic [PHY_W-1:0]      ch1_phy_rx_data,
  input  logic                  ch1_phy_rx_valid,
  output logic [PHY_W-1:0]      ch1_phy_tx_data,
  output logic                  ch1_phy_tx_valid,
  output logic                  ch1_phy_clk,
  input  logic [PHY_W-1:0]      ch2_phy_rx_data,
  input  logic                  ch2_phy_rx_valid,
  output logic [PHY_W-1:0]      ch2_phy_tx_data,
  output logic                  ch2_phy_tx_valid,
  output logic                  ch2_phy_clk,
  input  logic [PHY_W-1:0]      ch3_phy_rx_data,
  input  logic                  ch3_phy_rx_valid,
  output logic [PHY_W-1:0]      ch3_phy_tx_data,
  output logic                  ch3_phy_tx_valid,
  output logic                  ch3_phy_clk
);

  logic ready;

  // No reset term: ready keeps its unknown start value.
  always_ff @(posedge clk_core)
    ready <= ready;

  assign lf_req_ready = ready;
  assign lf_rsp_valid = 1'b0;
  assign lf_rsp_data = '0;
  assign lf_squash = 1'b0;
  assign scan_out = '0;
  assign {ch0_phy_tx_data, ch1_phy_tx_data, ch2_phy_tx_data, ch3_phy_tx_data} = '0;
  assign {ch0_phy_tx_valid, ch1_phy_tx_valid, ch2_phy_tx_valid, ch3_phy_tx_valid} = '0;
  assign {ch0_phy_clk, ch1_phy_clk, ch2_phy_clk, ch3_phy_clk} = '0;

endmodule
