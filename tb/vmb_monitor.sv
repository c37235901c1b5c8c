module vmb_monitor
  import vmb_pkg::*;
  import vmb_scoreboard_pkg::*;
  import vmb_stimulus_pkg::*;
(
  input logic                clk_core,
  input logic                rst_core_n,
  input logic [CHANNELS-1:0] link_rst_n,
  input logic                lf_req_valid,
  input logic                lf_req_ready,
  input logic [127:0]        lf_req_data,
  input logic                lf_rsp_valid,
  input logic                lf_rsp_ready,
  input logic [127:0]        lf_rsp_data,
  input logic                lf_squash,
  input logic                cyc_advance,
  input logic [CHANNELS-1:0] phy_tx_valid,
  input logic [CHANNELS-1:0] phy_clk
);

  localparam int SYNC_CYCLES = 3;           // two-flop synchronizer and the register behind it
  localparam int INIT_CYCLES = 256;
  localparam int LINK_SETTLE_CYCLES = 8;    // synchronizer, retiming flop and the next quarter edge

  typedef enum int {POWER_UP, IN_RESET, INIT, RUNNING} core_state_t;

  core_state_t core_state = POWER_UP;
  longint      reset_seen;
  longint      release_seen;
  logic        init_reported;

  logic         last_rsp_valid;
  logic         last_rsp_ready;
  logic [127:0] last_rsp_data;
  logic         last_squash;
  logic         last_req_valid;
  logic         last_req_ready;
  logic [127:0] last_req_data;

  // Lane reset tracking: cycles low, cycles high since release, and phy_clk of the last four cycles
  int          lane_low[CHANNELS];
  int          lane_high[CHANNELS];
  logic        lane_was_reset[CHANNELS];
  logic [3:0]  clock_history[CHANNELS];

  // COST FIGURES
  longint advance_pulse_cycle;
  logic   advance_open;
  longint squash_cycle;
  logic   squash_open;

  initial begin
    for (int k = 0; k < CHANNELS; k++) begin
      lane_low[k] = 0;
      lane_high[k] = 0;
      lane_was_reset[k] = 0;
      clock_history[k] = '0;
    end
    advance_open = 0;
    squash_open = 0;
    init_reported = 0;
  end

  // Every output is sampled in the middle of the core cycle. A transfer seen here completes at the next edge.
  always @(negedge clk_core) begin
    longint c;
    c = vmb_scoreboard_pkg::cycle;

    // CORE RESET AND INITIALIZATION
    if (!rst_core_n) begin
      if (core_state != IN_RESET) begin
        core_state = IN_RESET;
        reset_seen = c;
        core_reset();
      end
    end else if (core_state == IN_RESET) begin
      core_state = INIT;
      release_seen = c;
      init_reported = 0;
      if (c - reset_seen < 8)
        note($sformatf("core reset held for %0d cycles", c - reset_seen));
    end

    if ((core_state == IN_RESET && c - reset_seen >= SYNC_CYCLES) || core_state == INIT) begin
      if (lf_squash)
        fail("lf_squash high during the core reset or the initialization pass");
      if (core_state == IN_RESET && lf_req_ready)
        fail("lf_req_ready high during the core reset");
      if (core_state == IN_RESET && lf_rsp_valid)
        fail("lf_rsp_valid high during the core reset");
    end

    if (core_state == INIT && lf_req_ready) begin
      if (c - release_seen < INIT_CYCLES)
        fail($sformatf("lf_req_ready high %0d cycles after the core reset, before the initialization pass ends",
                       c - release_seen));
      initialization_done(c);
      core_state = RUNNING;
    end else if (core_state == INIT && c - release_seen > INIT_CYCLES + 16 && !init_reported) begin
      fail($sformatf("lf_req_ready still low %0d cycles after the core reset", c - release_seen));
      init_reported = 1;
    end

    if (core_state == RUNNING) begin
      // Advance applied at this cycle's edge
      if (advance_pending && lf_req_ready) begin
        if (c == advance_taken)
          fail("lf_req_ready high in the cycle in which cyc_advance was taken");
        else
          advance_edge(c);
      end
      // With nothing of the local port or of the committed cycle in flight, the drain is over as soon as the advance
      // is taken, so it is applied at the next edge if a stamp is free. lf_req_ready may stay low after it.
      if (advance_pending && c >= advance_taken && !lf_squash && pipeline_idle() && free_stamps() >= 1)
        advance_edge(c + 1);
      if (advance_open && lf_req_ready) begin
        int closed;
        closed = int'(c - advance_pulse_cycle);
        advance_closed_total += closed;
        advance_closed_count++;
        if (closed > advance_closed_max)
          advance_closed_max = closed;
        advance_open = 0;
      end

      // A pass ends at the edge at which the next one starts. The end frees only the stamps that its own start
      // left behind the floor, so it acts first.
      if (pass_end == c)
        pass_end_edge(c);
      if (next_pass_start == c) begin
        pass_start_edge(c);
        next_pass_start = c + PASS_CYCLES;
      end
      if (free_stamps() < 2)
        stamp_closed_cycles++;
      if (lf_req_ready && reserve_closed())
        fail($sformatf("lf_req_ready high with %0d free stamps", free_stamps()));

      // Local request taken at the next edge, with the stamp as it stands before a squash there
      if (lf_req_valid && lf_req_ready) begin
        local_take(lf_req_data[LF_WRITE], lf_req_data[LF_ADDR_LO +: ADDR_W], lf_req_data[LF_DATA_LO +: DATA_W],
                   lf_req_data[LF_TAG_LO +: TAG_W], c + 1);
        local_taken = 1;
        if (squash_open) begin
          squash_closed_total += int'(c - squash_cycle);
          squash_closed_count++;
          squash_open = 0;
        end
      end
      if (last_req_valid && !last_req_ready && (!lf_req_valid || lf_req_data != last_req_data))
        fail("lf_req_valid or lf_req_data changed before the request was taken");

      // Cycle advance taken at the next edge
      if (cyc_advance) begin
        if (lf_squash)
          note("cyc_advance in the lf_squash cycle is dropped");
        else if (!advance_pending) begin
          advance_pending = 1;
          advance_taken = c + 1;
          advance_pulse_cycle = c;
          advance_open = 1;
        end
      end

      // Squash edge at the next edge
      if (lf_squash) begin
        if (last_squash)
          fail("lf_squash high for two cycles");
        else if (c + 1 - last_squash_edge < 5)
          fail($sformatf("squash edges %0d cycles apart", c + 1 - last_squash_edge));
        explain_squash(c - 1);
        squash_edge(c + 1);
        squash_cycle = c;
        squash_open = lf_req_valid && !lf_req_ready;
        advance_open = 0;
      end
      insert_due(c + 1);

      // Local responses
      if (lf_rsp_valid && lf_rsp_ready)
        local_response(lf_rsp_data);
      if (last_rsp_valid && !last_rsp_ready && (!lf_rsp_valid || lf_rsp_data != last_rsp_data))
        fail("lf_rsp_valid or lf_rsp_data changed before the response was taken");

      check_notices(160);
    end

    // LANE CLOCKS AND VALID
    for (int k = 0; k < CHANNELS; k++) begin
      clock_history[k] = {clock_history[k][2:0], phy_clk[k]};
      if (!link_rst_n[k]) begin
        lane_low[k]++;
        lane_high[k] = 0;
        if (lane_low[k] > LINK_SETTLE_CYCLES) begin
          lane_was_reset[k] = 1;
          if (!phy_clk[k])
            fail($sformatf("lane %0d phy_clk low during the link reset", k));
          if (phy_tx_valid[k])
            fail($sformatf("lane %0d phy_tx_valid high during the link reset", k));
        end
      end else begin
        lane_low[k] = 0;
        lane_high[k]++;
        if (lane_was_reset[k] && lane_high[k] > 8 && clock_history[k] != 4'b0011 && clock_history[k] != 4'b0110 &&
            clock_history[k] != 4'b1100 && clock_history[k] != 4'b1001)
          fail($sformatf("lane %0d phy_clk pattern %04b is not two cycles high and two low", k, clock_history[k]));
      end
    end

    last_rsp_valid = lf_rsp_valid;
    last_rsp_ready = lf_rsp_ready;
    last_rsp_data = lf_rsp_data;
    last_squash = lf_squash;
    last_req_valid = lf_req_valid && core_state == RUNNING;
    last_req_ready = lf_req_ready;
    last_req_data = lf_req_data;
  end

endmodule
