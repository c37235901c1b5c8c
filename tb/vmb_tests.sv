module vmb_tests
  import vmb_pkg::*;
  import vmb_scoreboard_pkg::*;
  import vmb_stimulus_pkg::*;
(
  input  logic                clk_core,
  output logic                rst_core_n,
  output logic [CHANNELS-1:0] link_rst_n,
  output logic                clk_scan,
  output logic                scan_mode,
  output logic                scan_en,
  output logic [SCAN_PORTS-1:0] scan_in,
  input  logic [CHANNELS-1:0] phy_clk,
  input  logic [CHANNELS-1:0] phy_tx_valid,
  input  logic                lf_req_valid,
  input  logic                lf_req_ready,
  input  logic                lf_squash
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_ERRORS = 20;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int LINK_RESET_CYCLES = 16;

  string  test = "workload";
  int     seed = 1;
  longint cycle_limit = 60000;
  int     squash_latency;                   // from the flit that carries a write to its lf_squash cycle

  // Lines that no random traffic uses: rows 64 to 127 of every bank
  function automatic logic [ADDR_W-1:0] shared_line(int index);
    return {8'(64 + index / BANKS), 3'(index % BANKS)};
  endfunction

  function automatic logic [ADDR_W-1:0] line_in_bank(int bank, int index);
    return {8'(64 + index), 3'(bank)};
  endfunction

  function automatic logic [DATA_W-1:0] random_word();
    return {$urandom, $urandom};
  endfunction

  // COMMON STEPS
  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic phase(string name);
    $display("[%0d] phase %s", vmb_scoreboard_pkg::cycle, name);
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

  function automatic logic local_quiet();
    for (int b = 0; b < BANKS; b++)
      foreach (local_pending[b][i])
        if (local_pending[b][i].kind != EXPECT_ANY)
          return 0;
    return local_requests.size() == 0 && !lf_req_valid;
  endfunction

  task automatic checked_traffic(int length);
    traffic_on();
    cycles(length);
    traffic_off();
    settle();
  endtask

  // Waits until every access has been answered and nothing is left to send.
  task automatic settle(int limit = 10000);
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

  task automatic settle_local(int limit = 1000);
    int waited;
    wait_open();
    waited = 0;
    while (waited < limit && !local_quiet()) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("local accesses not answered within %0d cycles (lf_req_valid %0d, lf_req_ready %0d, advance pending %0d)",
                     limit, lf_req_valid, lf_req_ready, advance_pending));
  endtask

  task automatic configure_lane(int lane, logic [BANKS-1:0] enables, logic [SEED_W-1:0] seed_value);
    lane_configure(lane, enables, seed_value);
    while (lane_config_pending[lane])
      cycles(1);
    cycles(SETTLE_CYCLES + 10);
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
    cycles(SETTLE_CYCLES + 10);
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
    #0.05;
    rst_core_n = 1;
    link_rst_n = '1;
    wait_running();
    configure_all(8'hFF, seed_value);
  endtask

  // The cluster's side of an advance. Remote writes of the ending cycle are answered first, so that none is late,
  // and writes sent meanwhile carry the next cycle and wait for the advance.
  int advance_limit = 10000;

  task automatic advance(output logic applied);
    int limit;
    int advances_before;
    int squashes_before;
    int waited;
    int saved_mode[CHANNELS];
    limit = advance_limit;
    for (int k = 0; k < CHANNELS; k++) begin
      saved_mode[k] = lane_write_mode[k];
      if (lane_write_mode[k] == WRITE_COMMITTED)
        lane_write_mode[k] = WRITE_NONE;
    end
    waited = 0;
    while (lookups.size() > 0 && waited < limit) begin
      cycles(1);
      waited++;
    end
    applied = 0;
    while (!applied && waited < limit) begin
      advances_before = advances;
      squashes_before = squashes;
      @(posedge clk_core);
      local_advance = 1;
      next_cycle_target = committed_cycle + 8'd1;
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

  task automatic advance_quiet();
    logic applied;
    advance(applied);
  endtask

  // Waits until the local accesses to one line have been answered, whatever else the port carries.
  task automatic wait_local_line(logic [ADDR_W-1:0] line, int limit = 1000);
    int waited;
    logic busy;
    waited = 0;
    do begin
      busy = local_offered && local_offered_addr == line;
      foreach (local_requests[i])
        if (local_requests[i].addr == line)
          busy = 1;
      foreach (local_pending[line[BANK_W-1:0]][i])
        if (local_pending[line[BANK_W-1:0]][i].addr == line && local_pending[line[BANK_W-1:0]][i].kind != EXPECT_ANY)
          busy = 1;
      if (busy) begin
        cycles(1);
        waited++;
      end
    end while (busy && waited < limit);
    if (busy)
      fail($sformatf("local accesses to line %03h not answered within %0d cycles", line, limit));
  endtask

  // Waits until a taken cyc_advance has been applied or cancelled.
  task automatic wait_advance_done(int limit = 10000);
    int waited;
    waited = 0;
    while (advance_pending && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (advance_pending)
      fail($sformatf("cyc_advance neither applied nor cancelled within %0d cycles", limit));
  endtask

  // Waits until the stamps let the local port open.
  task automatic wait_open(int limit = 9000);
    int waited;
    waited = 0;
    while (reserve_closed() && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit)
      fail("the stamps stayed used up");
  endtask

  // A local read of a line, then a write of the committed cycle to it from a lane: a true hit.
  task automatic conflict(int lane, logic [ADDR_W-1:0] line, output int latency, input logic expect_squash = 1);
    int squashes_before;
    longint sent;
    int waited;
    wait_open();
    local_send(0, line, '0);
    cycles(1);
    wait_local_line(line);
    squashes_before = squashes;
    lane_send(lane, 1, line, random_word());
    while (lane_requests[lane].size() > 0)
      cycles(1);
    sent = lane_last_sent_cycle[lane];
    waited = 0;
    while (squashes == squashes_before && waited < 200) begin
      cycles(1);
      waited++;
    end
    latency = (squashes != squashes_before) ? int'(last_squash_edge - 1 - sent) : -1;
    if (expect_squash && squashes == squashes_before)
      fail($sformatf("no squash after lane %0d wrote line %03h that the run-ahead cycle read", lane, line));
  endtask

  task automatic end_run();
    traffic_off();
    settle();
    cycles(40);
    forget_lost();
    if (errors == 0 && checked == 0)
      fail("no response was checked");
    $display("checked %0d responses (%0d errors answered), %0d local and %0d remote accesses, %0d squashes, %0d advances, %0d relabels",
             checked, errors_answered, local_taken_count, remote_sent_count, squashes, advances, relabels);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish(0);
  endtask

  // WORKLOAD (R5)
  task automatic run_workload();
    longint start;
    int local_start, remote_start, remote_now, window, writes, latency;
    real rate;

    power_up(16'h3C5A);
    if ($value$plusargs("writes=%d", writes)) begin
      for (int k = 0; k < CHANNELS; k++)
        lane_write_percent[k] = writes;
      local_write_percent = writes;
    end
    traffic_on();
    cycles(600);

    phase("workload_window");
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
    $display("window of %0d cycles from cycle %0d: %0d local, %0d remote accesses", window, start,
             local_taken_count - local_start, remote_now - remote_start);
    for (int k = 0; k < CHANNELS; k++)
      $display("lane %0d: %0d accesses, %0d flits without credit", k, lane_accesses_sent[k], lane_credit_stalls[k]);

    phase("workload_advances");
    for (int i = 0; i < 6; i++) begin
      advance_quiet();
      cycles(150 + $urandom_range(100));
    end
    $display("FIGURE advance_cycles %0.1f", real'(advance_closed_total) / real'(advance_closed_count));
    $display("advance closed the local port for at most %0d cycles", advance_closed_max);

    phase("workload_squashes");
    for (int i = 0; i < 6; i++) begin
      conflict(i % CHANNELS, shared_line(i), latency);
      cycles(100 + $urandom_range(100));
    end
    $display("FIGURE squash_cycles %0.1f", (squash_closed_count == 0) ? 0.0 :
             real'(squash_closed_total) / real'(squash_closed_count));
    end_run();
  endtask

  // RESETS (R6)
  // A reset starts phase cycles after a rising edge of lane 0's phy_clk, at the edge after the call.
  task automatic align(int lane, int offset);
    @(posedge phy_clk[lane]);
    cycles(offset);
    #0.05;
  endtask

  task automatic core_reset_pulse(int length);
    rst_core_n = 0;
    cycles(length);
    #0.05;
    rst_core_n = 1;
  endtask

  // A link reset with no configuration flit after it, so the channel holds none
  task automatic bare_link_reset(int lane, int length);
    link_reset(lane);
    link_rst_n[lane] = 0;
    cycles(length);
    #0.05;
    link_rst_n[lane] = 1;
  endtask

  task automatic link_reset_pulse(int lane, int length);
    bare_link_reset(lane, length);
    lane_configure(lane, bank_enable, configured_seed);
  endtask

  task automatic both_reset_pulse(int length);
    for (int k = 0; k < CHANNELS; k++)
      link_reset(k);
    rst_core_n = 0;
    link_rst_n = '0;
    cycles(length);
    #0.05;
    rst_core_n = 1;
    link_rst_n = '1;
  endtask

  // Write of the lane still unanswered
  function automatic logic lane_holds(int lane, int bank, logic [DATA_W-1:0] word);
    foreach (remote_pending[lane][bank][i])
      if (remote_pending[lane][bank][i].write && remote_pending[lane][bank][i].data == word)
        return 1;
    return 0;
  endfunction

  // Two writes of one lane to one line, the first answered while the second may still be in the channel when the
  // lane's link reset empties it. The local port keeps another bank busy with writes, and the lane's reads of that
  // bank back up in its request queue. The first write passes them, because the queue issues out of order across
  // banks, and the second waits behind more of them. The line must then read as the first write or the second.
  task automatic answered_then_lost(int lane, output int lost, output int tries);
    int bank, busy_bank, count_before;
    logic [ADDR_W-1:0] line;
    logic [DATA_W-1:0] first, second;

    lost = 0;
    tries = 0;
    for (int between = 2; between <= 8; between += 2) begin
      bank = (lane + between) % BANKS;
      busy_bank = (bank + 4) % BANKS;
      line = {8'(64 + 4 * lane + between / 2), 3'(bank)};
      first = random_word();
      second = random_word();
      local_bank_mask = 1 << busy_bank;
      local_write_percent = 100;
      local_traffic = 1;
      for (int i = 0; i < 24; i++)
        lane_send(lane, 0, {8'(128 + 32 * lane + i % 16), 3'(busy_bank)}, '0);
      lane_send(lane, 1, line, first);
      for (int i = 0; i < between; i++)
        lane_send(lane, 0, {8'(128 + 32 * lane + i), 3'(busy_bank)}, '0);
      lane_send(lane, 1, line, second);

      while (!lane_holds(lane, bank, first))
        cycles(1);
      while (lane_holds(lane, bank, first))
        cycles(1);
      if (lane_holds(lane, bank, second)) begin
        tries++;
        #0.05;
        link_reset_pulse(lane, LINK_RESET_CYCLES);
        wait_running();
      end
      local_traffic = 0;
      settle();

      count_before = remote_responses[lane];
      lane_send(lane, 0, line, '0);
      wait_response(lane, count_before);
      if (last_remote_word[lane] == first)
        lost++;
      note($sformatf("lane %0d line %03h: %0d reads between the writes, read %014h", lane, line, between,
                     last_remote_word[lane]));
    end
    local_bank_mask = 8'hFF;
    local_write_percent = 50;
  endtask

  // SHIFT MODE
  // The core clock is stopped low and clk_scan drives the core tree. In capture (scan_mode high, scan_en low) every
  // flop takes its D input at every clk_scan edge, so the divider count no longer gates anything, and a link reset
  // moves phy_clk and phy_tx_valid at fixed edges in every phase of the count and in every channel. In shift (scan_en
  // high as well) a netlist moves its chains and no output has a function, so both resets are held while it shifts
  // and start functional mode again afterwards.
  localparam real SCAN_PERIOD_NS = 5.0;
  localparam int  SHIFT_EDGES = 2000;       // more than the longest chain, so that every scan flop is loaded

  // Capture edges, counted from the first clk_scan edge that sees link_rst_n low, for a reset of the minimum length
  localparam int CAPTURE_CLOCK_HIGH = 3;                        // phy_clk held high from here
  localparam int CAPTURE_VALID_LOW = 4;                         // phy_tx_valid low from here
  localparam int CAPTURE_VALID_HIGH = LINK_RESET_CYCLES + 5;    // phy_tx_valid high again, phy_clk low
  localparam int CAPTURE_EDGES = CAPTURE_VALID_HIGH + 12;

  // One clk_scan period; the outputs are read after the rising edge.
  task automatic scan_step();
    #(SCAN_PERIOD_NS / 2.0);
    clk_scan = 1;
    #(SCAN_PERIOD_NS / 2.0);
    clk_scan = 0;
  endtask

  function automatic logic capture_valid(int e);
    return e < CAPTURE_VALID_LOW || e >= CAPTURE_VALID_HIGH;
  endfunction

  // phy_clk before the reset reaches the divider depends on the count, so it is not checked there.
  function automatic logic capture_clock(int e);
    if (e < CAPTURE_VALID_HIGH)
      return 1;
    return (e - CAPTURE_VALID_HIGH) % 4 >= 2;
  endfunction

  // A link reset on all four lanes, held for LINK_RESET_CYCLES clk_scan edges, with phy_tx_valid and phy_clk checked
  // after every edge. The first mismatch of each lane is reported.
  task automatic capture_link_reset(int offset, output int fall[CHANNELS], output int rise[CHANNELS]);
    logic reported[CHANNELS];
    for (int k = 0; k < CHANNELS; k++) begin
      link_reset(k);
      reported[k] = 0;
      fall[k] = -1;
      rise[k] = -1;
    end
    #(SCAN_PERIOD_NS / 4.0);
    link_rst_n = '0;
    for (int e = 1; e <= CAPTURE_EDGES; e++) begin
      scan_step();
      if (e == LINK_RESET_CYCLES) begin
        #(SCAN_PERIOD_NS / 4.0);
        link_rst_n = '1;
      end
      for (int k = 0; k < CHANNELS; k++) begin
        if (fall[k] < 0 && !phy_tx_valid[k])
          fall[k] = e;
        if (fall[k] >= 0 && rise[k] < 0 && phy_tx_valid[k])
          rise[k] = e;
        if (reported[k])
          continue;
        if (phy_tx_valid[k] !== capture_valid(e)) begin
          fail($sformatf("capture, offset %0d: lane %0d phy_tx_valid %0d after clk_scan edge %0d of its link reset, expected %0d (low from edge %0d, high from edge %0d)",
                         offset, k, phy_tx_valid[k], e, capture_valid(e), CAPTURE_VALID_LOW, CAPTURE_VALID_HIGH));
          reported[k] = 1;
        end else if (e >= CAPTURE_CLOCK_HIGH && phy_clk[k] !== capture_clock(e)) begin
          fail($sformatf("capture, offset %0d: lane %0d phy_clk %0d after clk_scan edge %0d of its link reset, expected %0d (high from edge %0d, low again at edge %0d)",
                         offset, k, phy_clk[k], e, capture_clock(e), CAPTURE_CLOCK_HIGH, CAPTURE_VALID_HIGH));
          reported[k] = 1;
        end
      end
    end
  endtask

  task automatic shift_mode_resets();
    int fall[CHANNELS], rise[CHANNELS];
    int shift_changes;
    logic [3:0] history[CHANNELS];
    logic [CHANNELS-1:0] last_valid;

    traffic_off();
    settle();
    @(negedge clk_core);
    core_clock_stopped = 1;
    #(SCAN_PERIOD_NS);
    scan_mode = 1;
    scan_en = 0;

    // phy_clk follows clk_scan, two periods high and two low
    for (int k = 0; k < CHANNELS; k++)
      history[k] = '0;
    for (int e = 0; e < 12; e++) begin
      scan_step();
      for (int k = 0; k < CHANNELS; k++) begin
        history[k] = {history[k][2:0], phy_clk[k]};
        if (e >= 3 && history[k] != 4'b0011 && history[k] != 4'b0110 && history[k] != 4'b1100 &&
            history[k] != 4'b1001)
          fail($sformatf("shift mode: lane %0d phy_clk pattern %04b over four clk_scan periods", k, history[k]));
      end
    end

    // The link resets start at each offset from the count's phase after the checks above.
    for (int offset = 0; offset < 4; offset++) begin
      for (int i = 0; i < offset; i++)
        scan_step();
      capture_link_reset(offset, fall, rise);
      $display("capture, offset %0d: phy_tx_valid low at clk_scan edge %0d %0d %0d %0d and high again at edge %0d %0d %0d %0d of the link reset",
               offset, fall[0], fall[1], fall[2], fall[3], rise[0], rise[1], rise[2], rise[3]);
    end

    // Shift with random chain inputs. The link resets hold the partners and the scoreboard's lanes, so that no flit
    // count runs while phy_clk and phy_tx_valid carry chain bits.
    for (int k = 0; k < CHANNELS; k++)
      link_reset(k);
    rst_core_n = 0;
    link_rst_n = '0;
    #(SCAN_PERIOD_NS / 4.0);
    scan_en = 1;
    shift_changes = 0;
    for (int e = 0; e < SHIFT_EDGES; e++) begin
      last_valid = phy_tx_valid;
      scan_in = SCAN_PORTS'({$urandom, $urandom});
      scan_step();
      if (phy_tx_valid != last_valid)
        shift_changes++;
    end
    scan_en = 0;
    scan_in = '0;
    $display("shift mode: phy_tx_valid changed at %0d of %0d clk_scan edges with scan_en high", shift_changes,
             SHIFT_EDGES);

    // Back to functional mode. Both resets start it again from whatever the chains hold.
    scan_mode = 0;
    #(SCAN_PERIOD_NS);
    core_clock_stopped = 0;
    cycles(LINK_RESET_CYCLES);
    #0.05;
    rst_core_n = 1;
    link_rst_n = '1;
    wait_running();
    configure_all(8'hFF, 16'h0F0F);
  endtask

  task automatic run_resets();
    int lost, tries, lost_total, tries_total;

    phase("reset_power_up");
    power_up(16'h0F0F);
    for (int k = 0; k < CHANNELS; k++)
      lane_write_percent[k] = 40;
    traffic_on();
    cycles(200);

    // The local port keeps offering through every reset, so an access waits in the first cycle after each.
    for (int offset = 0; offset < 4; offset++) begin
      phase($sformatf("reset_core_phase%0d", offset));
      align(0, offset);
      core_reset_pulse(CORE_RESET_CYCLES);
      wait_running();
      cycles(150);
    end

    for (int k = 0; k < CHANNELS; k++)
      for (int offset = 0; offset < 4; offset++) begin
        phase($sformatf("reset_link%0d_phase%0d", k, offset));
        align(k, offset);
        lane_eager[k] = offset == 1;
        link_reset_pulse(k, LINK_RESET_CYCLES);
        wait_running();
        lane_eager[k] = 0;
        cycles(120);
      end

    for (int offset = 0; offset < 4; offset++) begin
      phase($sformatf("reset_both_phase%0d", offset));
      align(offset, offset);
      both_reset_pulse(LINK_RESET_CYCLES);
      wait_running();
      configure_all(8'hFF, 16'h0F0F);
      cycles(150);
    end

    phase("reset_link_long");
    align(2, 1);
    link_reset_pulse(2, 200);
    wait_running();
    cycles(150);

    phase("reset_shift_mode");
    shift_mode_resets();

    phase("reset_link_answered_then_lost");
    traffic_off();
    settle();
    lost_total = 0;
    tries_total = 0;
    for (int k = 0; k < CHANNELS; k++) begin
      answered_then_lost(k, lost, tries);
      $display("lane %0d: %0d of %0d link resets after the first write's response lost the second write", k, lost,
               tries);
      lost_total += lost;
      tries_total += tries;
    end
    if (lost_total == 0)
      fail($sformatf("no link reset of %0d lost a write sent before the response to the one ahead of it",
                     tries_total));

    // Local reads come last, so that their signature bits meet no later write.
    for (int k = 0; k < CHANNELS; k++)
      for (int between = 2; between <= 8; between += 2)
        local_send(0, {8'(64 + 4 * k + between / 2), 3'((k + between) % BANKS)}, '0);
    settle_local();
    end_run();
  endtask

  // SQUASH AND REPLAY
  task automatic run_squash();
    int latency, quiet_latency;
    logic applied;
    logic [ADDR_W-1:0] line;

    power_up(16'h1234);

    phase("squash_basic");
    for (int k = 0; k < CHANNELS; k++) begin
      conflict(k, shared_line(k), latency);
      if (k == 0)
        quiet_latency = latency;
      $display("squash from lane %0d: %0d cycles from the flit to lf_squash", k, latency);
      cycles(30);
    end

    // Run-ahead writes are dropped by a squash and written again by the replay.
    phase("squash_replay");
    for (int i = 0; i < 8; i++)
      local_send(1, shared_line(16 + i), random_word());
    local_send(0, shared_line(40), '0);
    settle_local();
    conflict(1, shared_line(40), latency);
    for (int i = 0; i < 8; i++)
      local_send(0, shared_line(16 + i), '0);
    for (int i = 0; i < 8; i += 2)
      local_send(1, shared_line(16 + i), random_word());
    settle_local();
    advance_quiet();
    for (int i = 0; i < 8; i++)
      local_send(0, shared_line(16 + i), '0);
    for (int k = 0; k < CHANNELS; k++)
      lane_send(k, 0, shared_line(16 + k), '0);
    settle();

    // R4: a partner one cycle ahead waits at its port through a squash, its replay and the advance.
    phase("r4_partner_ahead");
    line = {8'(128 + 32 * 1), 3'd6};
    next_cycle_target = committed_cycle + 8'd1;
    lane_send(1, 1, line, random_word(), WRITE_NEXT);
    lane_send(1, 0, line, '0);
    cycles(40);
    conflict(0, shared_line(41), latency);
    local_send(1, shared_line(41), random_word());
    settle_local();
    conflict(2, shared_line(42), latency);
    advance_quiet();
    settle();
    lane_send(1, 0, line, '0);
    next_cycle_target = committed_cycle + 8'd1;
    lane_send(3, 1, {8'(128 + 32 * 3), 3'd6}, random_word(), WRITE_NEXT);
    conflict(0, shared_line(43), latency);
    advance_quiet();
    settle();

    // R9: the hit is looked up at a fixed stage, so the squash comes as soon with the bank held by other traffic.
    phase("r9_squash_latency");
    local_bank_mask = 8'h08;
    local_write_percent = 100;
    local_row_base = 0;
    local_row_count = 16;
    lane_bank_mask[2] = 8'h08;
    lane_write_percent[2] = 100;
    traffic_on(4'b0100, 1);
    cycles(100);
    local_traffic = 0;
    cycles(2);
    conflict(0, line_in_bank(3, 5), latency);
    $display("squash latency %0d cycles with bank 3 busy, %0d with it idle", latency, quiet_latency);
    // From the partner's drive: 2 cycles to the quarter edge, 2 to req_valid, 1 to the channel-port register (T0),
    // and lf_squash in T0 + 3 after the lookup in T2.
    if (quiet_latency > 8)
      fail($sformatf("squash came %0d cycles after the flit with the bank idle, where the latencies give 8",
                     quiet_latency));
    if (latency < 0 || latency > quiet_latency + 2)
      fail($sformatf("squash came %0d cycles after the flit with bank 3 busy, against %0d with it idle", latency,
                     quiet_latency));
    traffic_off();
    settle();
    local_bank_mask = 8'hFF;
    local_write_percent = 50;
    lane_bank_mask[2] = 8'hFF;
    lane_write_percent[2] = 50;

    // Decision 3: a local write and a cyc_advance offered around the lf_squash cycle. Whichever cycle each lands
    // in, the monitor holds it to the rule for that cycle.
    phase("squash_crossing");
    squash_latency = quiet_latency;
    for (int d = -3; d <= 2; d++) begin
      longint sent;
      int squashes_before;
      line = shared_line(48 + d + 3);
      local_send(0, line, '0);
      settle_local();
      squashes_before = squashes;
      lane_send(0, 1, line, random_word());
      while (lane_requests[0].size() > 0)
        cycles(1);
      sent = lane_last_sent_cycle[0];
      while (vmb_scoreboard_pkg::cycle < sent + squash_latency + d)
        cycles(1);
      local_send(1, shared_line(56), random_word());
      local_advance = 1;
      cycles(30);
      settle();
      wait_advance_done();
      if (squashes == squashes_before)
        fail("no squash in the crossing sweep");
      for (int i = 0; i < 4; i++)
        local_send(0, shared_line(56), '0);
      settle_local();
    end
    advance_quiet();
    local_send(0, shared_line(56), '0);
    settle();

    // Squashes in random traffic
    phase("squash_in_traffic");
    traffic_on();
    for (int i = 0; i < 12; i++) begin
      local_traffic = 0;
      conflict(i % CHANNELS, shared_line(60 + i), latency);
      local_traffic = 1;
      if (i % 3 == 2)
        advance_quiet();
      cycles(40 + $urandom_range(60));
    end
    end_run();
  endtask

  // ADVANCE
  task automatic run_advance();
    int latency;
    logic applied;
    logic [ADDR_W-1:0] line;

    power_up(16'hA5A5);

    // R2: a write of the committed cycle in flight when the advance is asked for. The line's next slot holds the
    // run-ahead version and its current slot an older committed one.
    phase("r2_advance_drain");
    for (int d = 0; d < 24; d += 3) begin
      line = shared_line(d);
      local_send(1, line, random_word());
      settle_local();
      advance_quiet();
      advance_quiet();
      local_send(1, line, random_word());
      settle_local();
      lane_send(d % CHANNELS, 1, line, random_word(), WRITE_MAYBE_LATE);
      while (lane_requests[d % CHANNELS].size() > 0)
        cycles(1);
      cycles(d);
      local_advance = 1;
      cycles(3);
      wait_advance_done();
      settle();
      local_send(0, line, '0);
      lane_send((d + 1) % CHANNELS, 0, line, '0);
      settle();
    end

    // R3 and decision 2: remote writes queued behind a busy bank, and local accesses offered, while the advance
    // waits. Writes that the lanes send meanwhile may be taken before the apply edge or be late.
    phase("r3_advance_wait");
    for (int i = 0; i < 6; i++) begin
      for (int k = 0; k < CHANNELS; k++) begin
        lane_bank_mask[k] = 8'h30;
        lane_write_percent[k] = 80;
        lane_write_mode[k] = WRITE_MAYBE_LATE;
      end
      local_bank_mask = 8'h30;
      traffic_on();
      cycles(60);
      @(posedge clk_core);
      local_advance = 1;
      next_cycle_target = committed_cycle + 8'd1;
      cycles(20);

      // The drain waits for every write of the committed cycle that is taken, so the partners must move on.
      for (int k = 0; k < CHANNELS; k++)
        lane_write_mode[k] = WRITE_NEXT;
      wait_advance_done();
      cycles(20);
      traffic_off();
      settle();
      for (int k = 0; k < CHANNELS; k++)
        lane_write_mode[k] = WRITE_COMMITTED;
    end
    for (int k = 0; k < CHANNELS; k++) begin
      lane_bank_mask[k] = 8'hFF;
      lane_write_percent[k] = 50;
    end
    local_bank_mask = 8'hFF;

    // Advances with random traffic in flight, and writes of the next cycle that wait at their ports
    phase("advance_in_traffic");
    traffic_on();
    for (int i = 0; i < 20; i++) begin
      cycles(20 + $urandom_range(80));
      advance_quiet();
    end

    phase("advance_partner_ahead");
    traffic_off();
    settle();
    next_cycle_target = committed_cycle + 8'd1;
    for (int k = 0; k < CHANNELS; k++)
      lane_send(k, 1, {8'(128 + 32 * k + 3), 3'(k)}, random_word(), WRITE_NEXT);
    cycles(50);
    advance_quiet();
    for (int k = 0; k < CHANNELS; k++)
      lane_send(k, 0, {8'(128 + 32 * k + 3), 3'(k)}, '0);
    settle();
    end_run();
  endtask

  // CONFIGURATION
  // Local reads of two lines, a new seed if asked for, then a remote write of a third line
  task automatic reads_then_write(int lane, logic [ADDR_W-1:0] first, logic [ADDR_W-1:0] second,
                                  logic [ADDR_W-1:0] third, logic change, logic [SEED_W-1:0] seed_value,
                                  logic expect_squash);
    int squashes_before;
    logic [SEED_W-1:0] read_seed;
    read_seed = active_seed;
    local_send(0, first, '0);
    local_send(0, second, '0);
    settle_local();
    if (change)
      configure_all(8'hFF, seed_value);
    cycles(5);
    squashes_before = squashes;
    lane_send(lane, 1, third, random_word());
    settle();
    cycles(20);
    if ((squashes != squashes_before) != expect_squash)
      fail($sformatf("reads of %03h and %03h under seed %04h, %0sthen a write of %03h: %0s", first, second, read_seed,
                     change ? $sformatf("seed %04h configured, ", seed_value) : "", third,
                     expect_squash ? "no squash" : "a squash"));
  endtask

  // Local reads set the bits of lines whose index in the swept signature has bit 0 unlike half. Then every index with
  // bit 0 equal to half is looked up by a remote write whose bit there is clear and whose bit in the other signature
  // is set, so a swept bit that reads as set gives a squash that no read explains. The halves are split by bit 0
  // because the hashes are linear in the address, and a split by bit 7 of H1 leaves no such write.
  task automatic signature_sweep(int swept, int half);
    logic [ADDR_W-1:0] line;
    logic [255:0] set0, set1;
    int reads, missing;

    set0 = '0;
    set1 = '0;
    reads = 0;
    for (int a = 0; a < LINES && reads < 200; a += 5) begin
      line = 11'(a);
      if (((swept == 0) ? hash0(line, active_seed) : hash1(line)) % 2 == half)
        continue;
      local_send(0, line, '0);
      set0[hash0(line, active_seed)] = 1;
      set1[hash1(line)] = 1;
      reads++;
    end
    settle_local();
    cycles(5);

    // Each lane has its own lookup, so every lane looks every index up.
    missing = 0;
    for (int v = half; v < 256; v += 2) begin
      logic [ADDR_W-1:0] candidates[$];
      for (int a = 0; a < LINES; a++) begin
        line = 11'(a);
        if ((swept == 0) ? (hash0(line, active_seed) == v && set1[hash1(line)]) :
                           (hash1(line) == v && set0[hash0(line, active_seed)]))
          candidates.push_back(line);
      end
      if (candidates.size() == 0)
        missing++;
      else
        for (int k = 0; k < CHANNELS; k++)
          lane_send(k, 1, candidates[k % candidates.size()], random_word());
    end
    settle();
    cycles(20);
    if (missing > 0)
      fail($sformatf("signature %0d sweep over the indexes with bit 0 = %0d: no line for %0d of them", swept, half,
                     missing));
    advance_quiet();
  endtask

  task automatic run_config();
    int latency;
    logic [ADDR_W-1:0] line;
    logic [SEED_W-1:0] seed_value;

    power_up(16'h0000);
    traffic_on();
    cycles(300);

    phase("config_bank_enables");
    traffic_off();
    settle();
    configure_all(8'b1101_1011, 16'h0000);
    traffic_on();
    cycles(400);
    traffic_off();
    settle();
    lane_configure(3, 8'hFF, 16'h0000);
    cycles(SETTLE_CYCLES + 10);
    traffic_on();
    cycles(300);
    traffic_off();
    settle();

    // R13: a new seed arrives between a read and the remote write that hits it. Each seed moves the line's H0 bit,
    // so a lookup under the new seed would miss.
    phase("r13_seed_change");
    for (int i = 0; i < 6; i++) begin
      int squashes_before;
      line = shared_line(i * 5);
      do
        seed_value = 16'($urandom);
      while (hash0(line, seed_value) == hash0(line, active_seed));
      local_send(0, line, '0);
      settle_local();
      configure_all(8'hFF, seed_value);
      squashes_before = squashes;
      lane_send(i % CHANNELS, 1, line, random_word());
      settle();
      cycles(20);
      if (squashes == squashes_before)
        fail($sformatf("seed change to %04h lost the hit of line %03h", seed_value, line));
      conflict((i + 1) % CHANNELS, shared_line(i * 5 + 1), latency);
    end

    // False hits: reads of two lines set the bits that a third line's write looks up under seed A and not under
    // seed B. Each seed is configured while the reads are in the signatures, so the lookup that follows still uses
    // the one that the reads were inserted with.
    phase("config_false_hit");
    for (int i = 0; i < 4; i++) begin
      logic [ADDR_W-1:0] first, second, third;
      logic [SEED_W-1:0] seed_a, seed_b;
      logic found_first, found_second;
      third = shared_line(100 + i);
      seed_a = active_seed;
      seed_b = seed_a ^ (16'h0011 << i);
      found_first = 0;
      found_second = 0;
      for (int a = 0; a < LINES; a++) begin
        logic [ADDR_W-1:0] candidate;
        candidate = 11'(a);
        if (candidate[10:9] != 2'b01 || candidate == third)
          continue;
        if (!found_second && hash1(candidate) == hash1(third) && hash0(candidate, seed_a) != hash0(third, seed_a) &&
            hash0(candidate, seed_b) != hash0(third, seed_b)) begin
          second = candidate;
          found_second = 1;
        end
        if (!found_first && hash0(candidate, seed_a) == hash0(third, seed_a) &&
            hash0(candidate, seed_b) != hash0(third, seed_b)) begin
          first = candidate;
          found_first = 1;
        end
      end
      if (!found_first || !found_second) begin
        fail($sformatf("no two reads build a false hit of line %03h under seed %04h alone", third, seed_a));
        continue;
      end
      note($sformatf("false hit of %03h from %03h and %03h under seed %04h, none under %04h", third, first, second,
                     seed_a, seed_b));
      reads_then_write(i, first, second, third, 0, seed_a, 1);
      advance_quiet();
      reads_then_write(i, first, second, third, 1, seed_b, 1);
      reads_then_write(i, first, second, third, 0, seed_b, 0);
      advance_quiet();
      reads_then_write(i, first, second, third, 1, seed_a, 0);
      advance_quiet();
    end

    phase("config_in_traffic");
    traffic_on();
    for (int i = 0; i < 4; i++) begin
      cycles(200);
      traffic_off();
      settle();
      configure_all(8'($urandom) | 8'h81, 16'($urandom));
      traffic_on();
    end
    cycles(200);
    traffic_off();
    settle();
    configure_all(8'hFF, 16'h0000);

    phase("signature_sweep");
    advance_quiet();
    for (int swept = 0; swept < 2; swept++)
      for (int half = 0; half < 2; half++)
        signature_sweep(swept, half);

    // A configuration flit on one lane only, after another lane's, must be the one in force.
    phase("config_one_lane");
    configure_lane(3, 8'b1101_1011, 16'h0000);
    configure_lane(1, 8'hFF, 16'h0000);
    checked_traffic(300);

    // Channel 3 still has the old setting in its registers, but none since the reset, so it presents nothing.
    phase("config_link_reset");
    align(3, 0);
    bare_link_reset(3, LINK_RESET_CYCLES);
    wait_running();
    checked_traffic(300);

    // No channel holds a configuration after its link reset, so the top keeps its reset setting after a core reset.
    phase("config_core_reset_none");
    configure_all(8'b1101_1011, 16'h5A5A);
    checked_traffic(200);
    for (int k = 0; k < CHANNELS; k++)
      bare_link_reset(k, LINK_RESET_CYCLES);
    wait_running();
    cycles(20);
    #0.05;
    rst_core_n = 0;
    configure(8'hFF, 16'h0000);
    cycles(CORE_RESET_CYCLES);
    #0.05;
    rst_core_n = 1;
    wait_running();
    checked_traffic(400);
    configure_all(8'hFF, 16'h0000);
    end_run();
  endtask

  // LINK ERRORS AND CREDITS
  task automatic run_link();
    logic applied;

    power_up(16'h0000);

    phase("link_crc_errors");
    for (int k = 0; k < CHANNELS; k++) begin
      lane_corrupt_permille[k] = 20 + 20 * k;
      lane_drop_permille[k] = 30 - 5 * k;
    end
    traffic_on();
    cycles(2500);
    traffic_off();
    settle();
    for (int k = 0; k < CHANNELS; k++) begin
      lane_corrupt_permille[k] = 0;
      lane_drop_permille[k] = 0;
    end

    phase("link_full_queues");
    for (int k = 0; k < CHANNELS; k++) begin
      lane_free_percent[k] = 10 + 10 * k;
      lane_free_per_word[k] = 1;
    end
    traffic_on();
    cycles(1500);
    for (int k = 0; k < CHANNELS; k++)
      lane_drop_next[k] = 3;
    cycles(500);
    for (int k = 0; k < CHANNELS; k++) begin
      lane_free_percent[k] = 100;
      lane_free_per_word[k] = 2;
    end
    traffic_off();
    settle();

    // A write of the next cycle holds lane 0's port, the queue behind it fills, and an access sent without credit
    // must be dropped. Repeats carry only counts.
    phase("link_credit_exhaustion");
    next_cycle_target = committed_cycle + 8'd1;
    lane_send(0, 1, {8'(128 + 2), 3'd1}, random_word(), WRITE_NEXT);
    for (int i = 0; i < QUEUE_DEPTH + 4; i++)
      lane_send(0, 0, {8'(128 + 4 + i), 3'(i)}, '0);
    cycles(150);
    lane_uncredited_next[0] = 1;
    lane_send(0, 1, {8'(128 + 9), 3'd2}, random_word());
    cycles(60);
    if (lane_uncredited_next[0] != 0)
      fail("the uncredited access was never sent");
    advance_quiet();
    settle();
    lane_repeat_next[1] = 2;
    for (int i = 0; i < 6; i++)
      lane_send(1, 0, {8'(160 + i), 3'(i)}, '0);
    settle();
    for (int k = 0; k < CHANNELS; k++)
      lane_corrupt_next[k] = 2;
    for (int i = 0; i < 8; i++)
      lane_send(i % CHANNELS, 1, {8'(128 + 32 * (i % CHANNELS) + 10), 3'(i)}, random_word());
    cycles(100);
    for (int i = 0; i < 8; i++)
      lane_send(i % CHANNELS, 0, {8'(128 + 32 * (i % CHANNELS) + 10), 3'(i)}, '0);
    settle();

    // The partner frees nothing, so each channel must send responses until all QUEUE_DEPTH of its entries are held.
    phase("link_credit_use");
    for (int k = 0; k < CHANNELS; k++) begin
      lane_free_percent[k] = 0;
      for (int i = 0; i < QUEUE_DEPTH + 4; i++)
        lane_send(k, 0, {8'(128 + 32 * k + i % 16), 3'(i)}, '0);
    end
    cycles(400);
    for (int k = 0; k < CHANNELS; k++) begin
      if (lane_occupancy[k] != QUEUE_DEPTH)
        fail($sformatf("lane %0d: %0d responses held with no entry freed, where the credit allows %0d", k,
                       lane_occupancy[k], QUEUE_DEPTH));
      lane_free_percent[k] = 100;
    end
    settle();

    // Words driven with phy_rx_valid low, and responses sent to the block, in traffic
    phase("link_valid_low");
    traffic_on();
    for (int k = 0; k < CHANNELS; k++) begin
      lane_invalid_next[k] = 4;
      lane_response_next[k] = 3;
    end
    cycles(400);
    for (int k = 0; k < CHANNELS; k++)
      if (lane_invalid_next[k] != 0 || lane_response_next[k] != 0)
        fail($sformatf("lane %0d: %0d words with phy_rx_valid low and %0d responses still to send", k,
                       lane_invalid_next[k], lane_response_next[k]));
    traffic_off();
    settle();

    // R8: a link reset while that channel's responses fill every queue, with local reads to the same bank.
    phase("r8_link_reset_full_queue");
    lane_free_percent[2] = 0;
    lane_bank_mask[2] = 8'h20;
    lane_write_percent[2] = 0;
    local_bank_mask = 8'h20;
    local_write_percent = 0;
    traffic_on(4'b0100, 1);
    cycles(400);
    lane_traffic[2] = 0;
    link_reset(2);
    #0.05;
    link_rst_n[2] = 0;
    cycles(60);
    local_traffic = 0;
    settle_local(300);
    cycles(200);
    #0.05;
    link_rst_n[2] = 1;
    lane_configure(2, bank_enable, configured_seed);
    lane_free_percent[2] = 100;
    wait_running();
    local_traffic = 1;
    traffic_on(4'b0100, 1);
    cycles(300);
    traffic_off();
    settle();
    lane_bank_mask[2] = 8'hFF;
    local_bank_mask = 8'hFF;
    end_run();
  endtask

  // ORDER IN A BANK (R1)
  task automatic run_order();
    logic [ADDR_W-1:0] line, other;

    power_up(16'h5555);

    // A local write and a remote write to one line, and to two lines of one bank, at offsets that make them
    // meet at the bank in consecutive issue slots
    phase("r1_write_write");
    for (int d = 0; d < 20; d++) begin
      line = shared_line(8 * d + 1);
      other = shared_line(8 * d + 9);
      lane_send(d % CHANNELS, 1, line, random_word());
      while (lane_requests[d % CHANNELS].size() > 0)
        cycles(1);
      cycles(d);
      local_send(1, line, random_word());
      local_send(1, other, random_word());
      settle();
      local_send(0, line, '0);
      local_send(0, other, '0);
      lane_send((d + 1) % CHANNELS, 0, line, '0);
      settle();
      advance_quiet();
      local_send(0, line, '0);
      lane_send((d + 2) % CHANNELS, 0, other, '0);
      settle();
    end

    phase("r1_write_read");
    for (int d = 0; d < 20; d++) begin
      line = shared_line(8 * d + 2);
      other = shared_line(8 * d + 10);
      lane_send(d % CHANNELS, 1, line, random_word());
      lane_send((d + 1) % CHANNELS, 1, other, random_word());
      while (lane_requests[d % CHANNELS].size() > 0)
        cycles(1);
      cycles(d);
      local_send(0, line, '0);
      local_send(0, other, '0);
      local_send(1, line, random_word());
      local_send(0, line, '0);
      settle();
    end
    advance_quiet();
    for (int d = 0; d < 20; d++) begin
      local_send(0, shared_line(8 * d + 2), '0);
      local_send(0, shared_line(8 * d + 10), '0);
    end
    settle();

    // Accesses of one source to one bank keep their order; banks answer out of order.
    phase("order_per_bank");
    local_bank_mask = 8'h11;
    local_row_count = 4;
    for (int k = 0; k < CHANNELS; k++) begin
      lane_bank_mask[k] = 8'h11;
      lane_row_count[k] = 4;
    end
    local_ready_percent = 40;
    traffic_on();
    cycles(1500);
    local_ready_percent = 100;
    traffic_off();
    settle();
    local_bank_mask = 8'hFF;
    local_row_count = 16;
    for (int k = 0; k < CHANNELS; k++) begin
      lane_bank_mask[k] = 8'hFF;
      lane_row_count[k] = 16;
    end

    // Four lanes read one bank, which takes at most one read a cycle. The bank's pointer moves past the channel
    // that it served, so each lane gets a quarter of the window.
    phase("fairness_channels");
    for (int k = 0; k < CHANNELS; k++) begin
      lane_bank_mask[k] = 8'h20;
      lane_write_percent[k] = 0;
    end
    traffic_on(4'hF, 0);
    cycles(300);
    begin
      int start[CHANNELS];
      int total, share;
      total = 0;
      for (int k = 0; k < CHANNELS; k++)
        start[k] = lane_accesses_sent[k];
      cycles(2000);
      for (int k = 0; k < CHANNELS; k++)
        total += lane_accesses_sent[k] - start[k];
      for (int k = 0; k < CHANNELS; k++) begin
        share = 100 * (lane_accesses_sent[k] - start[k]) / total;
        $display("lane %0d: %0d of %0d reads of bank 5 in the window", k, lane_accesses_sent[k] - start[k], total);
        if (share < 20 || share > 30)
          fail($sformatf("lane %0d took %0d%% of bank 5 where round robin gives 25%%", k, share));
      end
    end
    traffic_off();
    settle();
    for (int k = 0; k < CHANNELS; k++) begin
      lane_bank_mask[k] = 8'hFF;
      lane_write_percent[k] = 50;
    end

    // Each lane in turn floods bank 0 while its partner frees one entry a word, so its grants are spaced out by
    // response credit. The channel's pointer moves past the bank that it accepted, so a read of bank 7 goes at the
    // next grant and no read sent after it is answered first.
    phase("fairness_banks");
    for (int k = 0; k < CHANNELS; k++) begin
      lane_free_per_word[k] = 1;
      lane_bank_mask[k] = 8'h01;
      lane_write_percent[k] = 0;
      traffic_on(1 << k, 0);
      cycles(200);
      for (int i = 0; i < 2; i++) begin
        int ahead, answered, overtaken, waited;
        ahead = 0;
        for (int b = 0; b < BANKS; b++)
          ahead += remote_pending[k][b].size();
        lane_send(k, 0, {8'(128 + 32 * k + i), 3'd7}, '0);
        while (lane_requests[k].size() > 0)
          cycles(1);
        answered = remote_responses[k];
        waited = 0;
        while (remote_pending[k][7].size() > 0 && waited < 2000) begin
          cycles(1);
          waited++;
        end
        overtaken = remote_responses[k] - answered - ahead;
        $display("lane %0d bank 7 read %0d: %0d reads of bank 0 ahead, answered after %0d cycles, %0d later reads first",
                 k, i, ahead, waited, (overtaken > 0) ? overtaken : 0);
        if (remote_pending[k][7].size() > 0)
          fail($sformatf("lane %0d read of bank 7 not answered in %0d cycles while the lane read bank 0", k, waited));
        else if (overtaken > 2)
          fail($sformatf("lane %0d read of bank 7 answered after %0d reads of bank 0 sent after it", k, overtaken));
      end
      traffic_off();
      lane_free_per_word[k] = 2;
      settle();
      lane_bank_mask[k] = 8'hFF;
      lane_write_percent[k] = 50;
    end
    end_run();
  endtask

  // STAMPS, SCRUBBER AND SQUASHED RANGES (R7)
  task automatic run_stamps();
    int latency;
    logic applied;

    power_up(16'h0000);

    // R7: local reads to bank 0 in every cycle, over more than 256 advances
    phase("r7_single_bank_advances");
    for (int i = 0; i < 32; i++)
      local_send(1, {8'(i * 3), 3'd0}, random_word());
    settle_local();
    advance_quiet();
    local_bank_mask = 8'h01;
    local_row_base = 0;
    local_row_count = 96;
    local_write_percent = 10;
    traffic_on(4'b0000, 1);
    for (int i = 0; i < 300; i++) begin
      cycles(12 + $urandom_range(16));
      advance_quiet();
    end
    traffic_off();
    settle();

    // A burst of squashes without an advance, then squashes that straddle pass starts
    phase("r7_squash_burst");
    local_bank_mask = 8'hFF;
    local_row_count = 16;
    for (int i = 0; i < 24; i++)
      conflict(i % CHANNELS, shared_line(i), latency);
    advance_quiet();
    for (int i = 0; i < 8; i++) begin
      conflict(i % CHANNELS, shared_line(24 + i), latency);
      cycles(150);
    end
    advance_quiet();

    // Decision 5: advances so close together that the scrubber cannot free stamps as fast as they are taken
    phase("stamp_reserve");
    advance_limit = 12000;
    wait_open();
    stamp_closed_cycles = 0;
    for (int i = 0; i < 300; i++) begin
      local_send(i % 3 == 0, {8'(i % 16), 3'(i % 8)}, random_word());
      settle_local();
      advance_quiet();
    end
    settle();
    $display("the stamp reserve closed the local port for %0d cycles", stamp_closed_cycles);
    if (stamp_closed_cycles == 0)
      fail("the advances never reached the stamp reserve");

    // Decision 6: a squash in most emulated cycles, which fills the squashed ranges
    phase("squash_ranges");
    for (int i = 0; i < 10; i++) begin
      local_traffic = 0;
      conflict(i % CHANNELS, shared_line(64 + i), latency);
      traffic_on(4'b1111, 1);
      cycles(60 + $urandom_range(80));
      if (i % 2 == 1)
        advance_quiet();
    end
    traffic_off();
    settle();

    // Squashes of stamps 255 and 0 in a row make one range that wraps.
    phase("squash_range_wrap");
    for (int i = 0; i < 300 && runahead_stamp != 8'd255; i++)
      advance_quiet();
    note($sformatf("run-ahead stamp %0d before the two squashes", runahead_stamp));
    for (int i = 0; i < 2; i++)
      conflict(i, shared_line(80 + i), latency);
    for (int i = 0; i < 2; i++)
      local_send(0, shared_line(80 + i), '0);
    settle();
    advance_quiet();
    end_run();
  endtask

  // MODEL CASES
  localparam int FLIT_CASES = 144;
  localparam int VERSION_CASES = 100;

  logic [FLIT_W-1:0] flit_cases[FLIT_CASES];
  logic [191:0]      version_cases[VERSION_CASES];

  task automatic wait_response(int lane, int count_before);
    int waited;
    waited = 0;
    while (((lane < 0) ? local_responses : remote_responses[lane]) == count_before && waited < 2000) begin
      cycles(1);
      waited++;
    end
    if (waited >= 2000)
      fail("no response to the case's access");
  endtask

  task automatic run_cases();
    longint first_scrub;
    phase("cases_crc");
    $readmemh("tests/cases/bench/flits.hex", flit_cases);
    for (int i = 0; i < FLIT_CASES; i++)
      if (vmb_flit_pkg::seal(flit_cases[i][PAYLOAD_W-1:0]) != flit_cases[i])
        fail($sformatf("flit case %0d: the bench seals %032h where the model has %032h", i,
                       vmb_flit_pkg::seal(flit_cases[i][PAYLOAD_W-1:0]), flit_cases[i]));

    // Decision 1: the SRAMs power up with random words and stamps, and every line must read as word 0.
    phase("init_power_up");
    // Remote reads only, because local reads would fill the signatures that the version cases start without.
    power_up(16'h0000);
    for (int i = 0; i < 64; i++)
      lane_send(i % CHANNELS, 0, 11'($urandom_range(LINES - 1)), '0);
    settle();

    phase("cases_versions");
    $readmemh("tests/cases/bench/versions.hex", version_cases);
    first_scrub = NEVER;
    for (int i = 0; i < VERSION_CASES; i++) begin
      logic [191:0] r;
      int op, lane, stamp, count_before, squashes_before;
      logic [ADDR_W-1:0] addr;
      logic [DATA_W-1:0] data, word;
      logic squash;
      r = version_cases[i];
      op = int'(r[191:184]);
      lane = int'(r[183:176]);
      addr = r[160 +: ADDR_W];
      data = r[96 +: DATA_W];
      word = r[32 +: DATA_W];
      stamp = int'(r[31:24]);
      squash = r[16];
      squashes_before = squashes;
      case (op)
        1, 2: begin
          count_before = local_responses;
          local_send(op == 2, addr, data);
          wait_response(-1, count_before);
          if (last_local_word != word || last_local_stamp != stamp)
            fail($sformatf("case %0d: local %0s of line %03h gave word %014h stamp %0d, the model %014h stamp %0d", i,
                           (op == 2) ? "write" : "read", addr, last_local_word, last_local_stamp, word, stamp));
        end
        3, 4: begin
          count_before = remote_responses[lane];
          lane_send(lane, op == 4, addr, data);
          wait_response(lane, count_before);
          if (last_remote_word[lane] != word || last_remote_stamp[lane] != stamp)
            fail($sformatf("case %0d: lane %0d %0s of line %03h gave word %014h stamp %0d, the model %014h stamp %0d",
                           i, lane, (op == 4) ? "write" : "read", addr, last_remote_word[lane],
                           last_remote_stamp[lane], word, stamp));
          cycles(4);
          if (squash != (squashes != squashes_before))
            fail($sformatf("case %0d: the write to line %03h %0s", i, addr,
                           squash ? "should have squashed" : "squashed where the model does not"));
        end
        5: advance_quiet();
        6: begin
          configure_all(8'hFF, data[SEED_W-1:0]);
          first_scrub = init_end + longint'(word);
        end
        default: fail($sformatf("case %0d has operation %0d", i, op));
      endcase
    end
    // The model gives the cycle of the first scrubber grant on the sequence's lines, whose step would relabel them.
    if (vmb_scoreboard_pkg::cycle >= first_scrub)
      fail($sformatf("the version cases ran into the scrubber's step at cycle %0d on their rows", first_scrub));
    replay_traces(0);
    end_run();
  endtask

  // REPLAY TRACES
  // Each error trace of the replay models, driven at the ports in the cycles in which the trace has it. Cycle c is
  // the one that begins at edge c, as in the replay rules: cyc_advance high in cycle c is taken at edge c + 1, and a
  // local request valid in cycle c is taken at edge c + 1.
  string trace = "all";

  function automatic logic trace_selected(string name);
    return trace == "all" || trace == name;
  endfunction

  // Returns just after edge c, before the drivers set their inputs for cycle c. A caller already there stays.
  task automatic to_cycle(longint c);
    if (vmb_scoreboard_pkg::cycle > c)
      fail($sformatf("trace step for cycle %0d came late", c));
    while (vmb_scoreboard_pkg::cycle < c) begin
      @(posedge clk_core);
      #0.01;
    end
  endtask

  task automatic advance_in(longint c);
    to_cycle(c);
    local_advance = 1;
  endtask

  // The cluster's pulse, two cycles on, and the wait for its advance. The monitor takes the pulse in its cycle, so the
  // wait starts after the edge that takes it.
  task automatic pulse_advance(int limit);
    longint c;
    c = vmb_scoreboard_pkg::cycle + 2;
    advance_in(c);
    to_cycle(c + 1);
    wait_advance_done(limit);
  endtask

  task automatic local_in(longint c, logic write, logic [ADDR_W-1:0] addr, logic [DATA_W-1:0] data);
    to_cycle(c);
    local_send(write, addr, data);
  endtask

  // A remote access in flit 0 of the lane's next word but one. The partner drives a word at the falling edge of
  // phy_clk, a core edge two cycles before the quarter edge that takes it. The channel offers flit 0 at the next half
  // edge and the top captures it one edge later, so the channel-port register loads it 9 cycles after the falling edge
  // that this task starts from.
  task automatic remote_at(int lane, logic write, logic [ADDR_W-1:0] addr, logic [DATA_W-1:0] data, int mode,
                           output longint captured);
    longint falling;
    @(negedge phy_clk[lane]);
    #0.1;
    falling = vmb_scoreboard_pkg::cycle;
    lane_send(lane, write, addr, data, mode);
    captured = falling + 9;
  endtask

  task automatic check_sent(int lane, longint captured);
    if (lane_last_sent_cycle[lane] != captured - 5)
      fail($sformatf("lane %0d sent its access at cycle %0d, where the trace needs %0d", lane,
                     lane_last_sent_cycle[lane], captured - 5));
  endtask

  // lf_req_ready must be low in cycles first to last, read in mid-cycle.
  task automatic expect_closed(longint first, longint last, string why);
    for (longint c = first; c <= last; c++) begin
      to_cycle(c);
      #0.3;
      if (lf_req_ready) begin
        fail($sformatf("lf_req_ready high in cycle %0d, %s", c, why));
        return;
      end
    end
  endtask

  task automatic expect_open(longint first, longint last, string why);
    for (longint c = first; c <= last; c++) begin
      to_cycle(c);
      #0.3;
      if (!lf_req_ready) begin
        fail($sformatf("lf_req_ready low in cycle %0d, %s", c, why));
        return;
      end
    end
  endtask

  // The cluster pulses cyc_advance again only after lf_req_ready has been high.
  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    #0.3;
    while (!lf_req_ready && waited < limit) begin
      @(posedge clk_core);
      #0.3;
      waited++;
    end
    if (!lf_req_ready)
      fail($sformatf("lf_req_ready still low %0d cycles later", limit));
  endtask

  task automatic wait_lane_answered(int lane, int limit, string what);
    int waited;
    waited = 0;
    while (outstanding_of(lane) > 0 && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: lane %0d has %0d accesses unanswered %0d cycles later", what, lane, outstanding_of(lane),
                     limit));
  endtask

  function automatic int outstanding_of(int lane);
    int count;
    count = 0;
    for (int b = 0; b < BANKS; b++)
      count += remote_pending[lane][b].size();
    return count;
  endfunction

  // The models start just after the initialization pass, so each trace starts from a core reset.
  task automatic trace_start(string name);
    phase($sformatf("trace_%s", name));
    traffic_off();
    settle();
    cycles(2);
    #0.05;
    core_reset_pulse(CORE_RESET_CYCLES);
    wait_running();
    cycles(8);
  endtask

  // replay_pipeline, case 1 off: the SRAMs keep what they held before the reset, and an advance makes a stale next
  // slot committed. Right after power-up the SRAMs hold their random power-up contents, later the words of earlier
  // traces.
  task automatic trace_pipeline_c1(logic at_power_up);
    if (at_power_up)
      phase("trace_pipeline_c1");
    else
      trace_start("pipeline_c1");
    pulse_advance(100);
    local_send(0, {8'd0, 3'd0}, '0);
    for (int i = 1; i < 64; i++)
      local_send(0, {8'(37 * i), 3'(i)}, '0);
    settle_local();
  endtask

  // replay_pipeline, R2 off: the advance is applied while a local write of the ending cycle is in T3, and the write
  // is lost. The write is taken at edge e and the pulse comes in its T2, cycle e + 2.
  task automatic trace_pipeline_r2();
    longint e;
    logic [ADDR_W-1:0] line;
    logic [DATA_W-1:0] word;
    int own;
    trace_start("pipeline_r2");
    line = shared_line(0);
    word = random_word();
    e = vmb_scoreboard_pkg::cycle + 3;
    own = runahead_stamp;
    local_in(e - 1, 1, line, word);
    advance_in(e + 2);
    expect_closed(e + 3, e + 6, "before the local write taken at the pulse's T2 has left T5");
    wait_advance_done(100);
    local_send(0, line, '0);
    settle_local();
    if (last_local_word != word || last_local_stamp != own)
      fail($sformatf("trace pipeline_r2: read of line %03h after the advance gave word %014h stamp %0d, where the write left %014h under its own stamp %0d",
                     line, last_local_word, last_local_stamp, word, own));
  endtask

  // replay_pipeline, R3 off: a local read offered while the advance waits is taken at once, as a read of the cycle
  // that ends. The trace has a remote write of the same line captured five edges after the local write.
  task automatic trace_pipeline_r3();
    longint r, e;
    logic [ADDR_W-1:0] line;
    logic [DATA_W-1:0] word;
    trace_start("pipeline_r3");
    line = shared_line(1);
    word = random_word();
    remote_at(0, 1, line, random_word(), WRITE_COMMITTED, r);
    e = r - 5;
    local_in(e - 1, 1, line, word);
    advance_in(e + 2);
    local_in(e + 3, 0, line, '0);
    expect_closed(e + 3, e + 11, "while the advance waits for the local write and the remote write of the ending cycle");
    check_sent(0, r);
    wait_advance_done(200);
    settle_local();
    if (last_local_word != word)
      fail($sformatf("trace pipeline_r3: read of line %03h offered during the advance gave %014h, where the run-ahead write left %014h",
                     line, last_local_word, word));
    settle();
  endtask

  // Case 2 with and without the barrier: the pulse is taken while a remote write of the ending cycle is in the
  // channel-port register (edge r, messages model) or in T1 (edge r + 1, pipeline model).
  task automatic trace_case2(string name, int pulse);
    longint r;
    logic [ADDR_W-1:0] line;
    logic [DATA_W-1:0] word;
    trace_start(name);
    line = shared_line(2);
    word = random_word();
    remote_at(0, 1, line, word, WRITE_COMMITTED, r);
    advance_in(r + pulse - 1);
    expect_closed(r + pulse, r + 6, "before the remote write of the ending cycle captured at the pulse has left T5");
    check_sent(0, r);
    wait_advance_done(100);
    settle();
    if (last_remote_error[0] || last_remote_stamp[0] != 0)
      fail($sformatf("trace %s: remote write of cycle 0 answered with error %0d stamp %0d, where cycle 0's stamp is 0",
                     name, last_remote_error[0], last_remote_stamp[0]));
    local_send(0, line, '0);
    settle_local();
    if (last_local_word != word)
      fail($sformatf("trace %s: read of line %03h after the advance gave %014h, where the remote write left %014h",
                     name, line, last_local_word, word));
  endtask

  // replay_pipeline, R4 off: a remote write of the committed cycle captured at the apply edge. With stamps on the
  // link it waits at the channel-port register until the stamps come round again, and is then performed in another
  // cycle. With cycle numbers it is late at once.
  task automatic trace_pipeline_r4();
    longint r;
    int count_before, waited;
    logic [ADDR_W-1:0] line;
    trace_start("pipeline_r4");
    line = shared_line(3);
    count_before = remote_responses[0];
    remote_at(0, 1, line, random_word(), WRITE_MAYBE_LATE, r);
    advance_in(r - 2);
    check_sent(0, r);
    waited = 0;
    while (remote_responses[0] == count_before && waited < 300) begin
      cycles(1);
      waited++;
    end
    if (remote_responses[0] == count_before)
      fail($sformatf("trace pipeline_r4: the write of cycle 0 captured at the apply edge %0d is not answered %0d cycles later",
                     r, waited));
    else if (!last_remote_error[0] || last_remote_stamp[0] != 0)
      fail($sformatf("trace pipeline_r4: the write of cycle 0 captured at the apply edge %0d was performed (stamp %0d), where it is late",
                     r, last_remote_stamp[0]));

    // 255 more advances bring the committed stamp round to the write's cycle field
    for (int i = 0; i < 255; i++) begin
      wait_ready(9000);
      pulse_advance(9000);
    end
    waited = 0;
    while (remote_responses[0] == count_before && waited < 300) begin
      cycles(1);
      waited++;
    end
    if (remote_responses[0] == count_before)
      fail("trace pipeline_r4: the write captured at the apply edge is still not answered 256 advances on");
    else if (!last_remote_error[0])
      fail($sformatf("trace pipeline_r4: the write of cycle 0 captured at the apply edge was performed under stamp %0d in cycle %0d",
                     last_remote_stamp[0], committed_cycle));
    local_send(0, line, '0);
    settle();
  endtask

  // replay_messages, R4 off: after a squash the partner's write of the next cycle carries the squashed stamp and
  // waits for good, and the partner's later writes wait behind it.
  task automatic trace_messages_r4();
    int latency;
    logic [ADDR_W-1:0] line;
    logic [DATA_W-1:0] word;
    trace_start("messages_r4");
    conflict(0, shared_line(4), latency);
    settle();
    line = shared_line(5);
    word = random_word();
    next_cycle_target = committed_cycle + 8'd1;
    lane_send(0, 1, line, word, WRITE_NEXT);
    while (lane_requests[0].size() > 0)
      cycles(1);
    cycles(10);
    advance_quiet();
    local_send(0, shared_line(6), '0);
    lane_send(0, 1, shared_line(7), random_word());
    wait_lane_answered(0, 400, "trace messages_r4, writes of cycle 1 after the advance");
    settle();
    advance_quiet();
    local_send(0, line, '0);
    settle_local();
    if (last_local_word != word)
      fail($sformatf("trace messages_r4: read of line %03h two advances on gave %014h, where lane 0's write of cycle 1 left %014h",
                     line, last_local_word, word));
  endtask

  // replay_pipeline, case 3 off: a pulse held high in the lf_squash cycle, and a local write taken at the squash
  // edge. The read is taken at e, the remote write captured at r hits in r + 2, and lf_squash is high in r + 3.
  task automatic trace_pipeline_c3();
    longint r;
    int squashes_before, own;
    logic [ADDR_W-1:0] line;
    logic [DATA_W-1:0] word;
    trace_start("pipeline_c3");
    line = shared_line(8);
    local_send(0, line, '0);
    settle_local();
    squashes_before = squashes;
    own = runahead_stamp;
    word = random_word();
    remote_at(0, 1, line, word, WRITE_COMMITTED, r);
    advance_in(r + 3);
    local_send(1, line, random_word());
    #0.3;
    if (!lf_squash)
      fail($sformatf("trace pipeline_c3: lf_squash low in cycle %0d, three cycles after the write's capture", r + 3));
    expect_open(r + 4, r + 24, "after a pulse in the lf_squash cycle, which belongs to the squashed cycle");
    check_sent(0, r);
    if (squashes != squashes_before + 1)
      fail("trace pipeline_c3: the remote write did not squash");
    settle_local();
    if (last_local_stamp != own)
      fail($sformatf("trace pipeline_c3: the local write taken at the squash edge carries stamp %0d, where the squashed cycle's is %0d",
                     last_local_stamp, own));
    local_send(0, line, '0);
    settle_local();
    advance_quiet();
    local_send(0, line, '0);
    settle_local();
    if (last_local_word != word)
      fail($sformatf("trace pipeline_c3: read of line %03h after the advance gave %014h, where the remote write left %014h",
                     line, last_local_word, word));
  endtask

  // Case 5: advances in quick succession until fewer than two stamps are free, then a local read and a remote write
  // of one line offered in the same cycle, as in the trace.
  task automatic trace_pipeline_c5();
    longint r;
    logic [ADDR_W-1:0] line;
    trace_start("pipeline_c5");
    line = shared_line(9);
    while (free_stamps() >= 2) begin
      wait_ready(9000);
      pulse_advance(9000);
    end
    note($sformatf("%0d free stamps after %0d advances", free_stamps(), advances));
    remote_at(1, 1, line, random_word(), WRITE_COMMITTED, r);
    local_in(r - 1, 0, line, '0);
    check_sent(1, r);
    settle();
    advance_quiet();
  endtask

  // R7 and case 5: local reads of one bank in every cycle, and the cluster pulses cyc_advance each time that
  // lf_req_ready has been high, until more than 250 stamps are allocated in one pass.
  task automatic trace_pipeline_r7_c5();
    int start;
    trace_start("pipeline_r7_c5");
    local_bank_mask = 8'h01;
    local_write_percent = 0;
    local_traffic = 1;
    start = advances;
    while (advances - start < 260) begin
      pulse_advance(9000);
      wait_ready(9000);
    end
    local_traffic = 0;
    local_bank_mask = 8'hFF;
    local_write_percent = 50;
    settle();
  endtask

  // The relabel: squashes of one cycle with no advance, about 256 of them, and the cycle then finished.
  task automatic trace_pipeline_relabel();
    int latency, start;
    trace_start("pipeline_relabel");
    start = squashes;
    for (int i = 0; squashes - start < 256 && errors == 0; i++)
      conflict(i % CHANNELS, shared_line(10), latency);
    local_send(0, shared_line(10), '0);
    settle_local();
    advance_quiet();
    local_send(0, shared_line(10), '0);
    settle_local();
  endtask

  // The range rule: a squash, a pass start with its relabel, then two squashes around a remote write of the
  // committed cycle, which carries the relabeled committed stamp.
  task automatic trace_pipeline_range();
    int latency, relabels_before;
    logic [ADDR_W-1:0] line;
    logic [DATA_W-1:0] word;
    trace_start("pipeline_range");
    conflict(0, shared_line(11), latency);
    relabels_before = relabels;
    while (relabels == relabels_before)
      cycles(1);
    conflict(1, shared_line(12), latency);
    line = shared_line(13);
    word = random_word();
    lane_send(2, 1, line, word);
    settle();
    conflict(3, shared_line(14), latency);
    local_send(0, line, '0);
    settle_local();
    if (last_local_word != word)
      fail($sformatf("trace pipeline_range: read of line %03h gave %014h, where the remote write after the relabel left %014h",
                     line, last_local_word, word));
  endtask

  task automatic replay_traces(logic at_power_up);
    if (trace_selected("pipeline_c1"))
      trace_pipeline_c1(at_power_up);
    if (trace_selected("pipeline_r2"))
      trace_pipeline_r2();
    if (trace_selected("pipeline_r3"))
      trace_pipeline_r3();
    if (trace_selected("messages_c2"))
      trace_case2("messages_c2", 0);
    if (trace_selected("pipeline_c2"))
      trace_case2("pipeline_c2", 1);
    if (trace_selected("pipeline_r4"))
      trace_pipeline_r4();
    if (trace_selected("messages_r4"))
      trace_messages_r4();
    if (trace_selected("pipeline_c3"))
      trace_pipeline_c3();
    if (trace_selected("pipeline_c5"))
      trace_pipeline_c5();
    if (trace_selected("pipeline_r7_c5"))
      trace_pipeline_r7_c5();
    if (trace_selected("pipeline_relabel"))
      trace_pipeline_relabel();
    if (trace_selected("pipeline_range"))
      trace_pipeline_range();
  endtask

  // The traces alone, from power-up with no configuration flit, or one of them with +trace=NAME
  task automatic run_traces();
    rst_core_n = 0;
    link_rst_n = '0;
    cycles(24);
    #0.05;
    rst_core_n = 1;
    link_rst_n = '1;
    wait_running();
    replay_traces(1);
    end_run();
  endtask

  // DISPATCH
  initial begin
    rst_core_n = 0;
    link_rst_n = '0;
    clk_scan = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace=%s", trace));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    test_name = test;
    defaults();
    start();
    $display("test %s seed %0d", test, seed);
    case (test)
      "workload": run_workload();
      "resets": run_resets();
      "squash": run_squash();
      "advance": run_advance();
      "config": run_config();
      "link": run_link();
      "order": run_order();
      "cases": begin
        cycle_limit = 200000;
        run_cases();
      end
      "traces": begin
        cycle_limit = 200000;
        run_traces();
      end
      "stamps": begin
        cycle_limit = 120000;
        run_stamps();
      end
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
