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

  localparam int ACCESS_W = 1 + ADDR_W + CYCLE_W + TAG_W + DATA_W;

  logic clk_half;
  logic clk_quarter;
  logic link_rst_sync_n;
  logic link_reset;

  // RESETS AND PHASE
  logic link_reset_half;
  logic link_reset_quarter;
  logic core_reset_half;
  logic quarter_edge;
  logic epoch;

  // RECEIVE PATH
  logic [FLIT_W-1:0]   rx_flit;
  logic                rx_flit_valid;
  logic                access_valid;
  logic                access_write;
  logic [ADDR_W-1:0]   access_addr;
  logic [CYCLE_W-1:0]  access_cycle;
  logic [TAG_W-1:0]    access_tag;
  logic [DATA_W-1:0]   access_data;
  logic [ACCESS_W-1:0] access_entry;
  logic                config_valid;
  logic [BANKS-1:0]    config_bank_enable;
  logic [SEED_W-1:0]   config_hash_seed;
  logic [COUNT_W-1:0]  freed;
  logic [COUNT_W-1:0]  partner_freed;
  logic                rx_head_valid;
  logic [ACCESS_W-1:0] rx_head_entry;
  logic                rx_pop;
  logic                rx_bypass;
  logic                rx_dropped;
  logic                rx_taken;

  // TRANSMIT PATH
  logic                tx_head_valid;
  logic                tx_head_error;
  logic [STAMP_W-1:0]  tx_head_stamp;
  logic [TAG_W-1:0]    tx_head_tag;
  logic [DATA_W-1:0]   tx_head_data;
  logic                tx_pop;
  logic [FLIT_W-1:0]   tx_flit;
  logic                tx_started;
  logic                squash_valid;
  logic [CYCLE_W-1:0]  squash_cycle;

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

  // RESETS AND PHASE
  vmb_link_control u_link_control (
    .clk_core          (clk_core),
    .clk_half          (clk_half),
    .clk_quarter       (clk_quarter),
    .core_rst_n        (core_rst_n),
    .link_reset        (link_reset),
    .quarter_phase     (quarter_phase),
    .link_reset_half   (link_reset_half),
    .link_reset_quarter(link_reset_quarter),
    .core_reset_half   (core_reset_half),
    .quarter_edge      (quarter_edge),
    .epoch             (epoch),
    .link_up           (link_up)
  );

  // RECEIVE PATH
  vmb_rx_gearbox u_rx_gearbox (
    .clk_quarter       (clk_quarter),
    .link_reset_quarter(link_reset_quarter),
    .quarter_edge      (quarter_edge),
    .phy_rx_data       (phy_rx_data),
    .phy_rx_valid      (phy_rx_valid),
    .flit              (rx_flit),
    .flit_valid        (rx_flit_valid)
  );

  vmb_deframer u_deframer (
    .clk_half          (clk_half),
    .link_reset_half   (link_reset_half),
    .flit              (rx_flit),
    .flit_valid        (rx_flit_valid),
    .entry_taken       (rx_taken),
    .entry_dropped     (rx_dropped),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_cycle      (access_cycle),
    .access_tag        (access_tag),
    .access_data       (access_data),
    .config_valid      (config_valid),
    .config_bank_enable(config_bank_enable),
    .config_hash_seed  (config_hash_seed),
    .freed             (freed),
    .partner_freed     (partner_freed)
  );

  assign access_entry = {access_write, access_addr, access_cycle, access_tag, access_data};

  vmb_rx_queue u_rx_queue (
    .clk_half       (clk_half),
    .link_reset_half(link_reset_half),
    .scan_en        (scan_en),
    .push_valid     (access_valid),
    .push_entry     (access_entry),
    .bypass         (rx_bypass),
    .pop            (rx_pop),
    .head_valid     (rx_head_valid),
    .head_entry     (rx_head_entry),
    .dropped        (rx_dropped)
  );

  vmb_request_port u_request_port (
    .clk_half       (clk_half),
    .link_reset_half(link_reset_half),
    .head_valid     (rx_head_valid),
    .head_entry     (rx_head_entry),
    .incoming_valid (access_valid),
    .incoming_entry (access_entry),
    .pop            (rx_pop),
    .bypass         (rx_bypass),
    .taken          (rx_taken),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_data       (req_data),
    .req_cycle      (req_cycle),
    .req_tag        (req_tag)
  );

  assign req_epoch = epoch;

  vmb_config_extract u_config_extract (
    .clk_half          (clk_half),
    .link_reset_half   (link_reset_half),
    .core_reset_half   (core_reset_half),
    .config_valid      (config_valid),
    .config_bank_enable(config_bank_enable),
    .config_hash_seed  (config_hash_seed),
    .cfg_valid         (cfg_valid),
    .cfg_bank_enable   (cfg_bank_enable),
    .cfg_hash_seed     (cfg_hash_seed)
  );

  // TRANSMIT PATH
  vmb_tx_queue u_tx_queue (
    .clk_half       (clk_half),
    .link_reset_half(link_reset_half),
    .epoch          (epoch),
    .scan_en        (scan_en),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_data       (rsp_data),
    .rsp_stamp      (rsp_stamp),
    .rsp_tag        (rsp_tag),
    .rsp_epoch      (rsp_epoch),
    .rsp_error      (rsp_error),
    .pop            (tx_pop),
    .head_valid     (tx_head_valid),
    .head_error     (tx_head_error),
    .head_stamp     (tx_head_stamp),
    .head_tag       (tx_head_tag),
    .head_data      (tx_head_data)
  );

  vmb_framer u_framer (
    .clk_half       (clk_half),
    .link_reset_half(link_reset_half),
    .quarter_edge   (quarter_edge),
    .squash_valid   (squash_valid),
    .squash_cycle   (squash_cycle),
    .head_valid     (tx_head_valid),
    .head_error     (tx_head_error),
    .head_stamp     (tx_head_stamp),
    .head_tag       (tx_head_tag),
    .head_data      (tx_head_data),
    .pop            (tx_pop),
    .freed          (freed),
    .partner_freed  (partner_freed),
    .flit           (tx_flit),
    .started        (tx_started)
  );

  vmb_tx_gearbox u_tx_gearbox (
    .clk_half          (clk_half),
    .clk_quarter       (clk_quarter),
    .link_reset_quarter(link_reset_quarter),
    .quarter_edge      (quarter_edge),
    .flit              (tx_flit),
    .started           (tx_started),
    .phy_tx_data       (phy_tx_data),
    .phy_tx_valid      (phy_tx_valid),
    .sq_valid          (sq_valid),
    .sq_cycle          (sq_cycle),
    .squash_valid      (squash_valid),
    .squash_cycle      (squash_cycle)
  );

  // Scan chains are stitched in the layout; the RTL ties them off.
  assign scan_out = '0;

endmodule
