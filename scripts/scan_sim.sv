// The netlists have no timescale of their own and take this one, since they are compiled after this file. Left
// at the compiler's default of one second, the gate-level run did not finish.
`timescale 1ns/1ps

// SHIFT BENCH OF THE CHANNEL
module vmb_channel_scan_tb;

  localparam int CHAINS = 4;

  logic clk_core = 1'b0;
  wire  [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  vmb_channel dut (
    .clk_core       (clk_core),
    .core_rst_n     (1'b1),
    .link_rst_n     (1'b1),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .phy_rx_data    (256'd0),
    .phy_rx_valid   (1'b0),
    .phy_tx_data    (),
    .phy_tx_valid   (),
    .phy_clk        (),
    .req_valid      (),
    .req_ready      (1'b0),
    .req_write      (),
    .req_addr       (),
    .req_data       (),
    .req_cycle      (),
    .req_tag        (),
    .req_epoch      (),
    .rsp_valid      (1'b0),
    .rsp_ready      (),
    .rsp_data       (56'd0),
    .rsp_stamp      (8'd0),
    .rsp_tag        (8'd0),
    .rsp_epoch      (1'b0),
    .rsp_error      (1'b0),
    .cfg_valid      (),
    .cfg_bank_enable(),
    .cfg_hash_seed  (),
    .sq_valid       (1'b0),
    .sq_cycle       (8'd0),
    .half_phase     (),
    .quarter_phase  (),
    .link_up        ()
  );

  scan_shift #(.CHAINS(CHAINS)) u_shift (.clk(clk_core), .scan_in(scan_in), .scan_out(scan_out));

  always #2.5 clk_core = ~clk_core;

  initial begin
    wait (u_shift.done);
    $dumpfile(u_shift.state_file);
    $dumpvars(0, dut);
    #1 $finish;
  end

endmodule

// SHIFT BENCH OF THE TOP
// clk_core stays low: in shift mode the top's clock mux drives the whole tree, channels included, from clk_scan.
module vmb_top_scan_tb;

  localparam int CHAINS = 24;

  logic clk_scan = 1'b0;
  wire  [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  vmb_top dut (
    .clk_core        (1'b0),
    .clk_scan        (clk_scan),
    .rst_core_n      (1'b1),
    .link_rst_n      (4'hf),
    .scan_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .lf_req_valid    (1'b0),
    .lf_req_ready    (),
    .lf_req_data     (128'd0),
    .lf_rsp_valid    (),
    .lf_rsp_ready    (1'b0),
    .lf_rsp_data     (),
    .lf_squash       (),
    .cyc_advance     (1'b0),
    .ch0_phy_rx_data (256'd0),
    .ch0_phy_rx_valid(1'b0),
    .ch0_phy_tx_data (),
    .ch0_phy_tx_valid(),
    .ch0_phy_clk     (),
    .ch1_phy_rx_data (256'd0),
    .ch1_phy_rx_valid(1'b0),
    .ch1_phy_tx_data (),
    .ch1_phy_tx_valid(),
    .ch1_phy_clk     (),
    .ch2_phy_rx_data (256'd0),
    .ch2_phy_rx_valid(1'b0),
    .ch2_phy_tx_data (),
    .ch2_phy_tx_valid(),
    .ch2_phy_clk     (),
    .ch3_phy_rx_data (256'd0),
    .ch3_phy_rx_valid(1'b0),
    .ch3_phy_tx_data (),
    .ch3_phy_tx_valid(),
    .ch3_phy_clk     ()
  );

  scan_shift #(.CHAINS(CHAINS)) u_shift (.clk(clk_scan), .scan_in(scan_in), .scan_out(scan_out));

  always #2.5 clk_scan = ~clk_scan;

  initial begin
    wait (u_shift.done);
    $dumpfile(u_shift.state_file);
    $dumpvars(0, dut);
    #1 $finish;
  end

endmodule

// PATTERN AND TRACE
// Each chain gets its own random bit before every rising edge. The bits applied and the outputs seen after each
// edge are written one shift a line, and the bench dumps every cell's state after the last shift, so that the
// checker can compare both with the chain list.
module scan_shift #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  bit done = 1'b0;
  int shifts = 0;
  int seed = 1;
  int trace;
  string trace_file = "scan_sim.trace";
  string state_file = "scan_sim.vcd";

  initial begin
    void'($value$plusargs("shifts=%d", shifts));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace=%s", trace_file));
    void'($value$plusargs("state=%s", state_file));
    if (shifts <= 0) begin
      $display("SCAN SIM FAIL: no +shifts given");
      $fatal(1);
    end
    trace = $fopen(trace_file, "w");
    void'($urandom(seed));
    scan_in = '0;

    for (int shift = 0; shift < shifts; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = $urandom & 1;
      @(posedge clk);
      #1;
      $fdisplay(trace, "%0d %b %b", shift, scan_in, scan_out);
    end

    $fclose(trace);
    $display("SCAN SIM DONE %0d shifts", shifts);
    done = 1'b1;
  end

endmodule
