module vmb_tests
  import vmb_pkg::*;
  import vmb_scoreboard_pkg::*;
  import vmb_stimulus_pkg::*;
(
  input  logic                clk_core,
  output logic                rst_core_n,
  output logic [CHANNELS-1:0] link_rst_n,
  input  logic [CHANNELS-1:0] phy_clk,
  input  logic                lf_req_valid,
  input  logic                lf_req_ready,
  input  logic                lf_squash
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_ERRORS = 20;

  string  test = "workload";
  int     seed = 1;
  longint cycle_limit = 60000;

  // COMMON STEPS
  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  function automatic logic lanes_quiet();
    for (int k = 0; k < CHANNELS; k++)
      if (lane_requests[k].size() > 0 || lane_config_pending[k])
        return 0;
    return 1;
  endfunction

  function automatic logic all_up();
    for (int k = 0; k < CHANNELS; k++)
      if (!lane_up[k])
        return 0;
    return 1;
  endfunction

  function automatic void traffic_off();
    for (int k = 0; k < CHANNELS; k++)
      lane_traffic[k] = 0;
    local_traffic = 0;
  endfunction

  function automatic void traffic_on(int lanes = 4'hF, int local_port = 1);
    for (int k = 0; k < CHANNELS; k++)
      lane_traffic[k] = lanes[k];
    local_traffic = local_port;
  endfunction

  function automatic int remote_writes_in_flight();
    int count;
    count = 0;
    for (int k = 0; k < CHANNELS; k++)
      for (int b = 0; b < BANKS; b++)
        foreach (remote_pending[k][b][i])
          if (remote_pending[k][b][i].write && remote_pending[k][b][i].kind != EXPECT_ANY)
            count++;
    return count;
  endfunction

  function automatic logic local_line_pending(logic [ADDR_W-1:0] addr);
    foreach (local_pending[addr[BANK_W-1:0]][i])
      if (local_pending[addr[BANK_W-1:0]][i].addr == addr)
        return 1;
    return 0;
  endfunction

  // Waits until every access has been answered and nothing is left to send.
  task automatic settle(int limit = 3000);
    int waited;
    waited = 0;
    while (waited < limit && (outstanding() > 0 || !lanes_quiet() || local_requests.size() > 0 || lf_req_valid)) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("traffic did not settle within %0d cycles: %0d accesses unanswered", limit, outstanding()));
      report_outstanding();
    end
  endtask

  task automatic configure_all(logic [BANKS-1:0] enables, logic [SEED_W-1:0] seed_value);
    int waited;
    for (int k = 0; k < CHANNELS; k++)
      lane_configure(k, enables, seed_value);
    waited = 0;
    while (!lanes_quiet() && waited < 400) begin
      cycles(1);
      waited++;
    end
    cycles(60);
  endtask

  task automatic wait_running(int limit = 600);
    int waited;
    waited = 0;
    while ((in_reset || !all_up()) && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("block not running %0d cycles after reset: initialization %0s, links up %b%b%b%b", limit,
                     in_reset ? "running" : "over", lane_up[3], lane_up[2], lane_up[1], lane_up[0]));
  endtask

  // Both resets from power-up, then one configuration on every lane.
  task automatic power_up(logic [SEED_W-1:0] seed_value = 16'h0000);
    rst_core_n = 0;
    link_rst_n = '0;
    cycles(24);
    rst_core_n = 1;
    link_rst_n = '1;
    wait_running();
    configure_all(8'hFF, seed_value);
  endtask

  // The cluster's side of an advance. Remote writes of the ending cycle are answered first, so that none is late,
  // and writes sent meanwhile carry the next cycle and wait for the advance.
  task automatic advance(output logic applied, input int limit = 2000);
    int advances_before;
    int waited;
    int saved_mode[CHANNELS];
    for (int k = 0; k < CHANNELS; k++) begin
      saved_mode[k] = lane_write_mode[k];
      if (lane_write_mode[k] == WRITE_COMMITTED)
        lane_write_mode[k] = WRITE_NONE;
    end
    waited = 0;
    while (remote_writes_in_flight() > 0 && waited < limit) begin
      cycles(1);
      waited++;
    end
    applied = 0;
    while (!applied && waited < limit) begin
      int squashes_before;
      advances_before = advances;
      squashes_before = squashes;
      @(posedge clk_core);
      local_advance = 1;
      for (int k = 0; k < CHANNELS; k++)
        if (saved_mode[k] == WRITE_COMMITTED)
          lane_write_mode[k] = WRITE_NEXT;
      cycles(2);
      while (advances == advances_before && squashes == squashes_before && waited < limit) begin
        cycles(1);
        waited++;
      end
      applied = advances != advances_before;
    end
    if (!applied)
      fail($sformatf("advance not applied within %0d cycles", limit));
    for (int k = 0; k < CHANNELS; k++)
      lane_write_mode[k] = saved_mode[k];
  endtask

  task automatic end_run();
    traffic_off();
    settle();
    cycles(20);
    if (errors == 0 && checked == 0)
      fail("no response was checked");
    $display("checked %0d responses, %0d local and %0d remote accesses, %0d squashes, %0d advances, %0d relabels",
             checked, local_taken_count, remote_sent_count, squashes, advances, relabels);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish(0);
  endtask

  // WORKLOAD
  task automatic run_workload();
    longint start;
    int local_start, remote_start, window;
    int remote_now;
    real rate;
    logic applied;

    power_up(16'h3C5A);
    traffic_on();
    cycles(600);

    // Steady window
    window = 4000;
    start = vmb_scoreboard_pkg::cycle;
    local_start = local_taken_count;
    remote_start = 0;
    for (int k = 0; k < CHANNELS; k++)
      remote_start += lane_accesses_sent[k];
    cycles(window);
    remote_now = 0;
    for (int k = 0; k < CHANNELS; k++)
      remote_now += lane_accesses_sent[k];
    rate = real'((local_taken_count - local_start) + (remote_now - remote_start)) / real'(window);
    $display("FIGURE accesses_per_cycle %0.3f", rate);
    $display("window of %0d cycles: %0d local, %0d remote", window, local_taken_count - local_start,
             remote_now - remote_start);

    // Advances in traffic
    for (int i = 0; i < 6; i++) begin
      advance(applied);
      cycles(150 + $urandom_range(100));
    end
    $display("FIGURE advance_cycles %0.1f",
             real'(advance_closed_total) / real'(advance_closed_count + 0.0));

    end_run();
  endtask

  // DISPATCH
  initial begin
    rst_core_n = 0;
    link_rst_n = '0;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    test_name = test;
    defaults();
    start();
    $display("test %s seed %0d", test, seed);
    case (test)
      "workload": run_workload();
      default: begin
        fail($sformatf("unknown test %s", test));
        $display("BENCH FAIL");
        $finish(0);
      end
    endcase
  end

  // WATCHDOG
  always @(posedge clk_core) begin
    if (vmb_scoreboard_pkg::cycle > cycle_limit) begin
      fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
      $display("BENCH FAIL watchdog");
      $finish(0);
    end
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish(0);
    end
  end

endmodule
