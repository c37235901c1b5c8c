// Design memory of one emulation-processor cluster: four link channels, eight bank pairs and the replay control.
module vmb_top
  import vmb_pkg::*;
(
  // CLOCK, RESET, TEST
  input  logic                  clk_core,
  input  logic                  clk_scan,
  input  logic                  rst_core_n,
  input  logic [CHANNELS-1:0]   link_rst_n,
  input  logic                  scan_mode,
  input  logic                  scan_en,
  input  logic [SCAN_PORTS-1:0] scan_in,
  output logic [SCAN_PORTS-1:0] scan_out,

  // LOCAL FABRIC PORT
  input  logic                  lf_req_valid,
  output logic                  lf_req_ready,
  input  logic [127:0]          lf_req_data,
  output logic                  lf_rsp_valid,
  input  logic                  lf_rsp_ready,
  output logic [127:0]          lf_rsp_data,
  output logic                  lf_squash,

  // CYCLE ADVANCE
  input  logic                  cyc_advance,

  // PHY LANES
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

  logic clk_tree;
  logic rst_core_sync_n;

  // CHANNEL PORTS
  logic [CHANNELS-1:0]              ch_req_valid;
  logic [CHANNELS-1:0]              ch_req_ready;
  logic [CHANNELS-1:0]              ch_req_write;
  logic [CHANNELS-1:0][ADDR_W-1:0]  ch_req_addr;
  logic [CHANNELS-1:0][DATA_W-1:0]  ch_req_data;
  logic [CHANNELS-1:0][CYCLE_W-1:0] ch_req_cycle;
  logic [CHANNELS-1:0][TAG_W-1:0]   ch_req_tag;
  logic [CHANNELS-1:0]              ch_req_epoch;
  logic [CHANNELS-1:0]              ch_rsp_valid;
  logic [CHANNELS-1:0]              ch_rsp_ready;
  logic [CHANNELS-1:0][DATA_W-1:0]  ch_rsp_data;
  logic [CHANNELS-1:0][STAMP_W-1:0] ch_rsp_stamp;
  logic [CHANNELS-1:0][TAG_W-1:0]   ch_rsp_tag;
  logic [CHANNELS-1:0]              ch_rsp_epoch;
  logic [CHANNELS-1:0]              ch_rsp_error;
  logic [CHANNELS-1:0]              ch_cfg_valid;
  logic [CHANNELS-1:0][BANKS-1:0]   ch_cfg_bank_enable;
  logic [CHANNELS-1:0][SEED_W-1:0]  ch_cfg_hash_seed;
  logic [CHANNELS-1:0]              ch_sq_valid;
  logic [CHANNELS-1:0][CYCLE_W-1:0] ch_sq_cycle;
  logic [CHANNELS-1:0]              ch_half_phase;
  logic [CHANNELS-1:0]              ch_quarter_phase;
  logic [CHANNELS-1:0]              ch_link_up;

  // CLOCK AND RESET
  vmb_clock_mux u_clock_mux (
    .clk_func   (clk_core),
    .clk_test   (clk_scan),
    .select_test(scan_mode),
    .clk_out    (clk_tree)
  );

  vmb_sync u_core_reset_sync (
    .clk     (clk_tree),
    .async_in(rst_core_n),
    .sync_out(rst_core_sync_n)
  );

  // CHANNELS
  vmb_channel u_channel0 (
    .clk_core       (clk_tree),
    .core_rst_n     (rst_core_sync_n),
    .link_rst_n     (link_rst_n[0]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + 0 * CHANNEL_CHAINS +: CHANNEL_CHAINS]),
    .scan_out       (scan_out[TOP_CHAINS + 0 * CHANNEL_CHAINS +: CHANNEL_CHAINS]),
    .phy_rx_data    (ch0_phy_rx_data),
    .phy_rx_valid   (ch0_phy_rx_valid),
    .phy_tx_data    (ch0_phy_tx_data),
    .phy_tx_valid   (ch0_phy_tx_valid),
    .phy_clk        (ch0_phy_clk),
    .req_valid      (ch_req_valid[0]),
    .req_ready      (ch_req_ready[0]),
    .req_write      (ch_req_write[0]),
    .req_addr       (ch_req_addr[0]),
    .req_data       (ch_req_data[0]),
    .req_cycle      (ch_req_cycle[0]),
    .req_tag        (ch_req_tag[0]),
    .req_epoch      (ch_req_epoch[0]),
    .rsp_valid      (ch_rsp_valid[0]),
    .rsp_ready      (ch_rsp_ready[0]),
    .rsp_data       (ch_rsp_data[0]),
    .rsp_stamp      (ch_rsp_stamp[0]),
    .rsp_tag        (ch_rsp_tag[0]),
    .rsp_epoch      (ch_rsp_epoch[0]),
    .rsp_error      (ch_rsp_error[0]),
    .cfg_valid      (ch_cfg_valid[0]),
    .cfg_bank_enable(ch_cfg_bank_enable[0]),
    .cfg_hash_seed  (ch_cfg_hash_seed[0]),
    .sq_valid       (ch_sq_valid[0]),
    .sq_cycle       (ch_sq_cycle[0]),
    .half_phase     (ch_half_phase[0]),
    .quarter_phase  (ch_quarter_phase[0]),
    .link_up        (ch_link_up[0])
  );

  vmb_channel u_channel1 (
    .clk_core       (clk_tree),
    .core_rst_n     (rst_core_sync_n),
    .link_rst_n     (link_rst_n[1]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + 1 * CHANNEL_CHAINS +: CHANNEL_CHAINS]),
    .scan_out       (scan_out[TOP_CHAINS + 1 * CHANNEL_CHAINS +: CHANNEL_CHAINS]),
    .phy_rx_data    (ch1_phy_rx_data),
    .phy_rx_valid   (ch1_phy_rx_valid),
    .phy_tx_data    (ch1_phy_tx_data),
    .phy_tx_valid   (ch1_phy_tx_valid),
    .phy_clk        (ch1_phy_clk),
    .req_valid      (ch_req_valid[1]),
    .req_ready      (ch_req_ready[1]),
    .req_write      (ch_req_write[1]),
    .req_addr       (ch_req_addr[1]),
    .req_data       (ch_req_data[1]),
    .req_cycle      (ch_req_cycle[1]),
    .req_tag        (ch_req_tag[1]),
    .req_epoch      (ch_req_epoch[1]),
    .rsp_valid      (ch_rsp_valid[1]),
    .rsp_ready      (ch_rsp_ready[1]),
    .rsp_data       (ch_rsp_data[1]),
    .rsp_stamp      (ch_rsp_stamp[1]),
    .rsp_tag        (ch_rsp_tag[1]),
    .rsp_epoch      (ch_rsp_epoch[1]),
    .rsp_error      (ch_rsp_error[1]),
    .cfg_valid      (ch_cfg_valid[1]),
    .cfg_bank_enable(ch_cfg_bank_enable[1]),
    .cfg_hash_seed  (ch_cfg_hash_seed[1]),
    .sq_valid       (ch_sq_valid[1]),
    .sq_cycle       (ch_sq_cycle[1]),
    .half_phase     (ch_half_phase[1]),
    .quarter_phase  (ch_quarter_phase[1]),
    .link_up        (ch_link_up[1])
  );

  vmb_channel u_channel2 (
    .clk_core       (clk_tree),
    .core_rst_n     (rst_core_sync_n),
    .link_rst_n     (link_rst_n[2]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + 2 * CHANNEL_CHAINS +: CHANNEL_CHAINS]),
    .scan_out       (scan_out[TOP_CHAINS + 2 * CHANNEL_CHAINS +: CHANNEL_CHAINS]),
    .phy_rx_data    (ch2_phy_rx_data),
    .phy_rx_valid   (ch2_phy_rx_valid),
    .phy_tx_data    (ch2_phy_tx_data),
    .phy_tx_valid   (ch2_phy_tx_valid),
    .phy_clk        (ch2_phy_clk),
    .req_valid      (ch_req_valid[2]),
    .req_ready      (ch_req_ready[2]),
    .req_write      (ch_req_write[2]),
    .req_addr       (ch_req_addr[2]),
    .req_data       (ch_req_data[2]),
    .req_cycle      (ch_req_cycle[2]),
    .req_tag        (ch_req_tag[2]),
    .req_epoch      (ch_req_epoch[2]),
    .rsp_valid      (ch_rsp_valid[2]),
    .rsp_ready      (ch_rsp_ready[2]),
    .rsp_data       (ch_rsp_data[2]),
    .rsp_stamp      (ch_rsp_stamp[2]),
    .rsp_tag        (ch_rsp_tag[2]),
    .rsp_epoch      (ch_rsp_epoch[2]),
    .rsp_error      (ch_rsp_error[2]),
    .cfg_valid      (ch_cfg_valid[2]),
    .cfg_bank_enable(ch_cfg_bank_enable[2]),
    .cfg_hash_seed  (ch_cfg_hash_seed[2]),
    .sq_valid       (ch_sq_valid[2]),
    .sq_cycle       (ch_sq_cycle[2]),
    .half_phase     (ch_half_phase[2]),
    .quarter_phase  (ch_quarter_phase[2]),
    .link_up        (ch_link_up[2])
  );

  vmb_channel u_channel3 (
    .clk_core       (clk_tree),
    .core_rst_n     (rst_core_sync_n),
    .link_rst_n     (link_rst_n[3]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + 3 * CHANNEL_CHAINS +: CHANNEL_CHAINS]),
    .scan_out       (scan_out[TOP_CHAINS + 3 * CHANNEL_CHAINS +: CHANNEL_CHAINS]),
    .phy_rx_data    (ch3_phy_rx_data),
    .phy_rx_valid   (ch3_phy_rx_valid),
    .phy_tx_data    (ch3_phy_tx_data),
    .phy_tx_valid   (ch3_phy_tx_valid),
    .phy_clk        (ch3_phy_clk),
    .req_valid      (ch_req_valid[3]),
    .req_ready      (ch_req_ready[3]),
    .req_write      (ch_req_write[3]),
    .req_addr       (ch_req_addr[3]),
    .req_data       (ch_req_data[3]),
    .req_cycle      (ch_req_cycle[3]),
    .req_tag        (ch_req_tag[3]),
    .req_epoch      (ch_req_epoch[3]),
    .rsp_valid      (ch_rsp_valid[3]),
    .rsp_ready      (ch_rsp_ready[3]),
    .rsp_data       (ch_rsp_data[3]),
    .rsp_stamp      (ch_rsp_stamp[3]),
    .rsp_tag        (ch_rsp_tag[3]),
    .rsp_epoch      (ch_rsp_epoch[3]),
    .rsp_error      (ch_rsp_error[3]),
    .cfg_valid      (ch_cfg_valid[3]),
    .cfg_bank_enable(ch_cfg_bank_enable[3]),
    .cfg_hash_seed  (ch_cfg_hash_seed[3]),
    .sq_valid       (ch_sq_valid[3]),
    .sq_cycle       (ch_sq_cycle[3]),
    .half_phase     (ch_half_phase[3]),
    .quarter_phase  (ch_quarter_phase[3]),
    .link_up        (ch_link_up[3])
  );

  // Top scan chains are stitched in the layout; the RTL ties them off.
  assign scan_out[TOP_CHAINS-1:0] = '0;

endmodule
