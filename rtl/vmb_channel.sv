// One link partition: PHY registers, gearboxes, deframer and framer, queues and the request port to the top.
module vmb_channel
  import vmb_pkg::*;
(
  // CLOCK, RESET, TEST
  input  logic                      clk_core,
  input  logic                      core_rst_n,
  input  logic                      link_rst_n,
  input  logic                      scan_mode,
  input  logic                      scan_en,
  input  logic [CHANNEL_CHAINS-1:0] scan_in,
  output logic [CHANNEL_CHAINS-1:0] scan_out,

  // PHY RECEIVE AND TRANSMIT
  input  logic [PHY_W-1:0]          phy_rx_data,
  input  logic                      phy_rx_valid,
  output logic [PHY_W-1:0]          phy_tx_data,
  output logic                      phy_tx_valid,
  output logic                      phy_clk,

  // REQUESTS TO THE TOP (clk_half)
  output logic                      req_valid,
  input  logic                      req_ready,
  output logic                      req_write,
  output logic [ADDR_W-1:0]         req_addr,
  output logic [DATA_W-1:0]         req_data,
  output logic [CYCLE_W-1:0]        req_cycle,
  output logic [TAG_W-1:0]          req_tag,
  output logic                      req_epoch,

  // RESPONSES FROM THE TOP (clk_half)
  input  logic                      rsp_valid,
  output logic                      rsp_ready,
  input  logic [DATA_W-1:0]         rsp_data,
  input  logic [STAMP_W-1:0]        rsp_stamp,
  input  logic [TAG_W-1:0]          rsp_tag,
  input  logic                      rsp_epoch,
  input  logic                      rsp_error,

  // CONFIGURATION (clk_half)
  output logic                      cfg_valid,
  output logic [BANKS-1:0]          cfg_bank_enable,
  output logic [SEED_W-1:0]         cfg_hash_seed,

  // SQUASH NOTICE (clk_quarter)
  input  logic                      sq_valid,
  input  logic [CYCLE_W-1:0]        sq_cycle,

  // STATUS (clk_core)
  output logic                      half_phase,
  output logic                      quarter_phase,
  output logic                      link_up
);

  logic clk_half;
  logic clk_quarter;
  logic link_rst_sync_n;
  logic link_reset;

  // CLOCKS
  vmb_sync u_link_reset_sync (
    .clk     (clk_core),
    .async_in(link_rst_n),
    .sync_out(link_rst_sync_n)
  );

  assign link_reset = !link_rst_sync_n;

  vmb_clock_gen u_clock_gen (
    .clk_core     (clk_core),
    .link_reset   (link_reset),
    .scan_mode    (scan_mode),
    .clk_half     (clk_half),
    .clk_quarter  (clk_quarter),
    .phy_clk      (phy_clk),
    .half_phase   (half_phase),
    .quarter_phase(quarter_phase)
  );

  // Scan chains are stitched in the layout; the RTL ties them off.
  assign scan_out = '0;

endmodule
