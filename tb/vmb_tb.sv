module vmb_tb;

  import vmb_pkg::*;
  import vmb_scoreboard_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // CLOCKS AND RESETS
  real    period_ns = 0.88889;
  logic   clk_core = 0;
  wire    clk_scan;
  wire    rst_core_n;
  wire  [CHANNELS-1:0] link_rst_n;
  wire    scan_mode;
  wire    scan_en;
  wire  [SCAN_PORTS-1:0] scan_in;
  wire  [SCAN_PORTS-1:0] scan_out;

  // LOCAL PORT
  wire          lf_req_valid;
  wire          lf_req_ready;
  wire  [127:0] lf_req_data;
  wire          lf_rsp_valid;
  wire          lf_rsp_ready;
  wire  [127:0] lf_rsp_data;
  wire          lf_squash;
  wire          cyc_advance;

  // PHY LANES
  wire [CHANNELS-1:0][PHY_W-1:0] phy_rx_data;
  wire [CHANNELS-1:0]            phy_rx_valid;
  wire [CHANNELS-1:0][PHY_W-1:0] phy_tx_data;
  wire [CHANNELS-1:0]            phy_tx_valid;
  wire [CHANNELS-1:0]            phy_clk;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    // The tests stop the core clock low for shift mode.
    forever begin
      #(period_ns / 2.0);
      clk_core = vmb_stimulus_pkg::core_clock_stopped ? 1'b0 : ~clk_core;
    end
  end

  always @(posedge clk_core)
    vmb_scoreboard_pkg::cycle++;

  // DESIGN
  vmb_top dut (
    .clk_core        (clk_core),
    .clk_scan        (clk_scan),
    .rst_core_n      (rst_core_n),
    .link_rst_n      (link_rst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .lf_req_valid    (lf_req_valid),
    .lf_req_ready    (lf_req_ready),
    .lf_req_data     (lf_req_data),
    .lf_rsp_valid    (lf_rsp_valid),
    .lf_rsp_ready    (lf_rsp_ready),
    .lf_rsp_data     (lf_rsp_data),
    .lf_squash       (lf_squash),
    .cyc_advance     (cyc_advance),
    .ch0_phy_rx_data (phy_rx_data[0]),
    .ch0_phy_rx_valid(phy_rx_valid[0]),
    .ch0_phy_tx_data (phy_tx_data[0]),
    .ch0_phy_tx_valid(phy_tx_valid[0]),
    .ch0_phy_clk     (phy_clk[0]),
    .ch1_phy_rx_data (phy_rx_data[1]),
    .ch1_phy_rx_valid(phy_rx_valid[1]),
    .ch1_phy_tx_data (phy_tx_data[1]),
    .ch1_phy_tx_valid(phy_tx_valid[1]),
    .ch1_phy_clk     (phy_clk[1]),
    .ch2_phy_rx_data (phy_rx_data[2]),
    .ch2_phy_rx_valid(phy_rx_valid[2]),
    .ch2_phy_tx_data (phy_tx_data[2]),
    .ch2_phy_tx_valid(phy_tx_valid[2]),
    .ch2_phy_clk     (phy_clk[2]),
    .ch3_phy_rx_data (phy_rx_data[3]),
    .ch3_phy_rx_valid(phy_rx_valid[3]),
    .ch3_phy_tx_data (phy_tx_data[3]),
    .ch3_phy_tx_valid(phy_tx_valid[3]),
    .ch3_phy_clk     (phy_clk[3])
  );

  // LINK PARTNERS AND LOCAL PORT
  vmb_link_partner #(.LANE(0)) u_lane0 (
    .lane_rst_n  (link_rst_n[0]),
    .phy_clk     (phy_clk[0]),
    .phy_rx_data (phy_rx_data[0]),
    .phy_rx_valid(phy_rx_valid[0]),
    .phy_tx_data (phy_tx_data[0]),
    .phy_tx_valid(phy_tx_valid[0])
  );

  vmb_link_partner #(.LANE(1)) u_lane1 (
    .lane_rst_n  (link_rst_n[1]),
    .phy_clk     (phy_clk[1]),
    .phy_rx_data (phy_rx_data[1]),
    .phy_rx_valid(phy_rx_valid[1]),
    .phy_tx_data (phy_tx_data[1]),
    .phy_tx_valid(phy_tx_valid[1])
  );

  vmb_link_partner #(.LANE(2)) u_lane2 (
    .lane_rst_n  (link_rst_n[2]),
    .phy_clk     (phy_clk[2]),
    .phy_rx_data (phy_rx_data[2]),
    .phy_rx_valid(phy_rx_valid[2]),
    .phy_tx_data (phy_tx_data[2]),
    .phy_tx_valid(phy_tx_valid[2])
  );

  vmb_link_partner #(.LANE(3)) u_lane3 (
    .lane_rst_n  (link_rst_n[3]),
    .phy_clk     (phy_clk[3]),
    .phy_rx_data (phy_rx_data[3]),
    .phy_rx_valid(phy_rx_valid[3]),
    .phy_tx_data (phy_tx_data[3]),
    .phy_tx_valid(phy_tx_valid[3])
  );

  vmb_local_driver u_local (
    .clk_core    (clk_core),
    .lf_req_valid(lf_req_valid),
    .lf_req_data (lf_req_data),
    .lf_rsp_ready(lf_rsp_ready),
    .cyc_advance (cyc_advance)
  );

  vmb_monitor u_monitor (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .link_rst_n  (link_rst_n),
    .lf_req_valid(lf_req_valid),
    .lf_req_ready(lf_req_ready),
    .lf_req_data (lf_req_data),
    .lf_rsp_valid(lf_rsp_valid),
    .lf_rsp_ready(lf_rsp_ready),
    .lf_rsp_data (lf_rsp_data),
    .lf_squash   (lf_squash),
    .cyc_advance (cyc_advance),
    .phy_tx_valid(phy_tx_valid),
    .phy_clk     (phy_clk)
  );

  vmb_tests u_tests (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .link_rst_n  (link_rst_n),
    .clk_scan    (clk_scan),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .phy_clk     (phy_clk),
    .phy_tx_valid(phy_tx_valid),
    .lf_req_valid(lf_req_valid),
    .lf_req_ready(lf_req_ready),
    .lf_squash   (lf_squash)
  );

endmodule
