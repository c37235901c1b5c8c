module vmb_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import vmb_pkg::*;

  // MINIMUM RESET LENGTHS IN CORE CYCLES
  localparam int CORE_RESET_CYCLES = 8;
  localparam int LINK_RESET_CYCLES = 16;

  // RUN LENGTH
  localparam int SETTLE_CYCLES = 400;      // initialization pass (256) and margin
  localparam int ACCESSES = 16;
  localparam int DRAIN_CYCLES = 200;

  // CLOCKS, RESETS, TEST
  real  period_ns = 0.888889;
  logic clk_core = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_core_n = 1'b0;
  logic [CHANNELS-1:0] link_rst_n = '0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  wire  [SCAN_PORTS-1:0] scan_out;

  // LOCAL PORT AND ADVANCE
  logic         lf_req_valid = 1'b0;
  wire          lf_req_ready;
  logic [127:0] lf_req_data = '0;
  wire          lf_rsp_valid;
  logic         lf_rsp_ready = 1'b1;
  wire  [127:0] lf_rsp_data;
  wire          lf_squash;
  logic         cyc_advance = 1'b0;

  // PHY LANES
  logic [CHANNELS-1:0][PHY_W-1:0] phy_rx_data = '0;
  logic [CHANNELS-1:0]            phy_rx_valid = '0;
  wire  [CHANNELS-1:0][PHY_W-1:0] phy_tx_data;
  wire  [CHANNELS-1:0]            phy_tx_valid;
  wire  [CHANNELS-1:0]            phy_clk;

  int cycle = 0;
  int checks = 0;
  int failures = 0;
  int responses = 0;
  int data_checks = 0;
  int unknown_in_reset = 0;
  bit checking = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  always #2.5 clk_scan = ~clk_scan;

  always @(posedge clk_core)
    cycle <= cycle + 1;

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

  // KNOWN-VALUE CHECKS
  task automatic expect_known(input string name, input logic [255:0] value, input int width);
    checks++;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        failures++;
        if (failures <= 5)
          $display("RESET SIM FAIL: %s is %b after reset, cycle %0d", name, value[bit_index], cycle);
        break;
      end
    end
  endtask

  // Outputs are sampled half a cycle after each rising edge, once every reset has ended. Some must be unknown
  // before then, or the run did not start from an unknown state.
  always @(negedge clk_core) begin
    if (!checking && $isunknown({lf_req_ready, lf_rsp_valid, lf_squash, phy_tx_valid, phy_clk}))
      unknown_in_reset++;
    if (checking) begin
      expect_known("lf_req_ready", 256'(lf_req_ready), 1);
      expect_known("lf_rsp_valid", 256'(lf_rsp_valid), 1);
      expect_known("lf_squash", 256'(lf_squash), 1);
      if (lf_rsp_valid === 1'b1) begin
        expect_known("lf_rsp_data", 256'(lf_rsp_data), 128);
        data_checks++;
      end
      for (int channel = 0; channel < CHANNELS; channel++) begin
        expect_known($sformatf("ch%0d_phy_tx_valid", channel), 256'(phy_tx_valid[channel]), 1);
        expect_known($sformatf("ch%0d_phy_clk", channel), 256'(phy_clk[channel]), 1);
        if (phy_tx_valid[channel] === 1'b1) begin
          expect_known($sformatf("ch%0d_phy_tx_data", channel), phy_tx_data[channel], PHY_W);
          data_checks++;
        end
      end
    end
  end

  always @(posedge clk_core)
    if (checking && lf_rsp_valid === 1'b1 && lf_rsp_ready)
      responses++;

  // LOCAL ACCESS
  // Writes and reads to every bank, so that response data is checked as well as the control outputs.
  task automatic local_access(input bit write, input int address, input int tag);
    lf_req_data = '0;
    lf_req_data[LF_DATA_LO +: DATA_W] = {8'(tag), 48'h5a5a_0000_0000 + 48'(address)};
    lf_req_data[LF_ADDR_LO +: ADDR_W] = ADDR_W'(address);
    lf_req_data[LF_WRITE] = write;
    lf_req_data[LF_TAG_LO +: TAG_W] = TAG_W'(tag);
    lf_req_valid = 1'b1;
    do
      @(posedge clk_core);
    while (lf_req_ready !== 1'b1);
    #(period_ns / 4.0);
    lf_req_valid = 1'b0;
    lf_req_data = '0;
  endtask

  // SEQUENCE
  initial begin
    // Both resets are low at the pins before the first rising edge and stay low for exactly their minimum lengths.
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #(period_ns / 4.0);
    rst_core_n = 1'b1;
    repeat (LINK_RESET_CYCLES - CORE_RESET_CYCLES) @(posedge clk_core);
    #(period_ns / 4.0);
    link_rst_n = '1;

    @(posedge clk_core);
    checking = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    #(period_ns / 4.0);

    for (int access = 0; access < ACCESSES; access++)
      local_access(access < ACCESSES / 2, (access % (ACCESSES / 2)) * 9, access);
    repeat (DRAIN_CYCLES) @(posedge clk_core);

    if (responses != ACCESSES) begin
      $display("RESET SIM FAIL: %0d local responses for %0d accesses", responses, ACCESSES);
      failures++;
    end
    if (unknown_in_reset == 0) begin
      $display("RESET SIM FAIL: every control output was known before the resets ended");
      failures++;
    end
    if (checks == 0 || data_checks == 0) begin
      $display("RESET SIM FAIL: nothing was checked (%0d checks, %0d with data)", checks, data_checks);
      failures++;
    end
    $display("RESET SIM: %0d cycles checked, %0d output checks, %0d with data, %0d failures", cycle, checks,
             data_checks, failures);
    if (failures == 0)
      $display("RESET SIM PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(period_ns * (LINK_RESET_CYCLES + SETTLE_CYCLES + DRAIN_CYCLES + 100 * ACCESSES));
    $display("RESET SIM FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
