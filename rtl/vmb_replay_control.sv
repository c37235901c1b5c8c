// Stamps, squash, advance, squashed bits, scrubber position and the initialization pass.
module vmb_replay_control
  import vmb_pkg::*;
#(
  parameter int LOCAL_COUNT_W = 5,
  parameter int REMOTE_COUNT_W = 6
)(
  input  logic                            clk,
  input  logic                            rst_n,

  // CLUSTER
  input  logic                            cyc_advance,
  output logic                            lf_squash,
  output logic                            local_open,       // lf_req_ready may be high in the next cycle
  output logic                            remote_open,      // req_ready may be raised

  // ACCESSES IN FLIGHT
  input  logic                            local_enter,      // a local access is in T0
  input  logic [BANKS-1:0]                local_leave,      // a local access leaves T5
  input  logic [CHANNELS-1:0]             remote_enter,     // a committed-cycle write enters T1
  input  logic [BANKS-1:0]                remote_leave,     // a committed-cycle write leaves T5
  input  logic [CHANNELS-1:0]             remote_waiting,   // a committed-cycle write is in a channel-port register
  output logic                            committed_step,   // committed_cycle moves on at this edge

  // SIGNATURES
  input  logic                            hit,
  output logic                            clear_signatures,
  output logic                            load_seed,

  // STAMPS
  output logic [CYCLE_W-1:0]              committed_cycle,
  output logic [STAMP_W-1:0]              committed_stamp,
  output logic [STAMP_W-1:0]              runahead_stamp,
  output logic [CYCLE_W-1:0]              squash_cycle,
  output logic [STAMP_W-1:0]              committed_next,   // the values loaded at this edge, for the bank pairs' copies
  output logic [STAMP_W-1:0]              runahead_next,
  output logic                            stamps_step,      // a squash, an advance or a pass start acts at this edge

  // SCRUBBER AND INITIALIZATION
  output logic [BANKS-1:0]                scrub_slot,       // the bank's scrubber is granted at this edge
  output logic [BANKS-1:0]                scrub_next,       // and at the next edge
  output logic [ROW_W-1:0]                scrub_row
);

  localparam logic [1:0] LABEL_NORMAL = 2'd0;
  localparam logic [1:0] LABEL_SQUASHED = 2'd1;
  localparam logic [1:0] LABEL_RELABELED = 2'd2;

  // STATE
  logic [STAMP_W-1:0]                  next_stamp;
  logic [STAMP_W-1:0]                  floor_stamp;
  logic [STAMP_W-1:0]                  pass_floor;
  logic [1:0]                          label_state;
  logic                                advance_pending;
  logic [ROW_W-1:0]                    init_row;
  logic [3:0]                          slot_count;
  logic                                init_running;
  logic                                last_step_t3;     // the row 255 step is in T3
  logic                                last_step_t4;     // and in T4
  logic [LOCAL_COUNT_W-1:0]            local_count;
  logic [REMOTE_COUNT_W-1:0]           remote_count;
  logic                                local_idle;       // local_count is zero
  logic                                remote_idle;      // remote_count is zero
  logic [STAMP_W-1:0]                  free_q;           // floor_stamp - next_stamp
  logic [STAMP_W-1:0]                  pass_free_q;      // pass_floor - next_stamp

  // NEXT STATE
  logic                                squash_edge;
  logic                                advance_take;
  logic                                apply;
  logic                                pass_start;
  logic                                pass_end;
  logic [STAMP_W-1:0]                  free_stamps;
  logic [CYCLE_W-1:0]                  cycle_d;
  logic [STAMP_W-1:0]                  committed_d;
  logic [STAMP_W-1:0]                  runahead_d;
  logic [STAMP_W-1:0]                  next_d;
  logic [STAMP_W-1:0]                  floor_d;
  logic [STAMP_W-1:0]                  pass_floor_d;
  logic [1:0]                          label_d;
  logic                                pending_d;
  logic [STAMP_W-1:0]                  free_stamps_d;
  logic                                init_running_d;
  logic [3:0]                          slot_count_d;
  logic [REMOTE_COUNT_W-1:0]           remote_enter_count;
  logic [REMOTE_COUNT_W-1:0]           remote_leave_count;
  logic [LOCAL_COUNT_W-1:0]            local_leave_count;
  logic [LOCAL_COUNT_W-1:0]            local_count_d;
  logic [REMOTE_COUNT_W-1:0]           remote_count_d;
  logic [STAMP_W-1:0]                  free_base;        // floor_d - next_stamp
  logic                                step_one;         // next_stamp moves by the squash or the advance
  logic                                relabel;
  logic [1:0]                          label_step;
  logic [2:0]                          stamps_left;      // free_base - k >= 2, for k = 0, 1, 2
  logic                                stamps_open;

  // EVENTS
  assign squash_edge = lf_squash;
  assign free_stamps = free_q;
  assign advance_take = cyc_advance && !init_running && !advance_pending && !lf_squash;

  // The drain conditions are registered from the next state, so apply is a few gates from flops.
  assign apply = advance_pending && !lf_squash && local_idle && !local_enter && remote_idle && !(|remote_waiting)
                 && free_stamps != '0;
  assign committed_step = apply;
  // Bank pair k steps at slot_count 2k, so the sources lose one bank at a time. The decode is registered from the
  // next count, because the arbiters start from it.
  assign slot_count_d = init_running ? slot_count : slot_count + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_slot <= '0;
      scrub_next <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        scrub_slot[b] <= !init_running_d && slot_count_d == 4'(2 * b);
        scrub_next[b] <= !init_running_d && slot_count_d == 4'(2 * b - 1);
      end
    end
  end

  assign pass_start = scrub_slot[0] && scrub_row == '0;
  assign pass_end = last_step_t4;

  assign clear_signatures = squash_edge || apply;
  assign load_seed = clear_signatures || (init_running && init_row == '1);

  // A squash or an advance is taken first, then a pass start acts on the new state.
  always_comb begin
    cycle_d = committed_cycle;
    committed_d = committed_stamp;
    runahead_d = runahead_stamp;
    next_d = next_stamp;
    floor_d = floor_stamp;
    pass_floor_d = pass_floor;
    label_d = label_state;
    pending_d = advance_pending;

    // SQUASH OR ADVANCE
    if (squash_edge) begin
      runahead_d = next_stamp;
      next_d = next_stamp + 1'b1;
      label_d = LABEL_SQUASHED;
      pending_d = 1'b0;
    end else if (apply) begin
      cycle_d = committed_cycle + 1'b1;
      committed_d = runahead_stamp;
      runahead_d = next_stamp;
      next_d = next_stamp + 1'b1;
      label_d = LABEL_NORMAL;
      pending_d = 1'b0;
    end else if (advance_take) begin
      pending_d = 1'b1;
    end

    // PASS END
    // A pass ends at the edge at which the next one starts, and the end acts first.
    if (pass_end) begin
      floor_d = pass_floor;
    end

    // PASS START
    if (pass_start) begin
      if (label_d == LABEL_SQUASHED && floor_d != next_d) begin
        committed_d = next_d;
        next_d = next_d + 1'b1;
        label_d = LABEL_RELABELED;
      end
      pass_floor_d = label_d == LABEL_RELABELED ? runahead_d : committed_d;
    end
  end

  assign free_stamps_d = floor_d - next_d;
  assign init_running_d = init_running && init_row != '1;

  // LOCAL PORT OPENING
  // This repeats the reserve test on free_stamps_d of the block above, but from registers: the stamps that the edge
  // allocates (a squash or an advance, and a relabel) select one of three compares made on the floor distance.
  assign free_base = pass_end ? pass_free_q : free_q;
  assign step_one = squash_edge || apply;
  assign relabel = pass_start && (squash_edge || (!apply && label_state == LABEL_SQUASHED))
                   && free_base != STAMP_W'(step_one);
  assign label_step = 2'(step_one) + 2'(relabel);

  for (genvar k = 0; k < 3; k++) begin : g_stamps_left
    assign stamps_left[k] = free_base - STAMP_W'(k) >= STAMP_W'(2);
  end

  assign stamps_open = stamps_left[label_step];

  // PORTS
  assign local_open = !init_running_d && !pending_d && stamps_open;
  assign remote_open = !init_running;

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed_cycle <= '0;
      committed_stamp <= '0;
      runahead_stamp <= 8'd1;
      next_stamp <= 8'd2;
      floor_stamp <= '0;
      pass_floor <= '0;
      label_state <= LABEL_NORMAL;
      advance_pending <= 1'b0;
      lf_squash <= 1'b0;
    end else begin
      committed_cycle <= cycle_d;
      committed_stamp <= committed_d;
      runahead_stamp <= runahead_d;
      next_stamp <= next_d;
      floor_stamp <= floor_d;
      pass_floor <= pass_floor_d;
      label_state <= label_d;
      advance_pending <= pending_d;
      lf_squash <= hit && !lf_squash && !init_running;
    end
  end

  assign committed_next = committed_d;
  assign runahead_next = runahead_d;
  // Every stamp that an edge allocates becomes runahead_next or committed_next, so the squashed bits change only here.
  assign stamps_step = squash_edge || apply || pass_start;

  // The notice names the run-ahead cycle, one after the committed one.
  assign squash_cycle = committed_cycle + 1'b1;

  // ACCESSES IN FLIGHT
  always_comb begin
    remote_enter_count = '0;
    for (int k = 0; k < CHANNELS; k++) begin
      remote_enter_count = remote_enter_count + REMOTE_COUNT_W'(remote_enter[k]);
    end
    remote_leave_count = '0;
    local_leave_count = '0;
    for (int b = 0; b < BANKS; b++) begin
      remote_leave_count = remote_leave_count + REMOTE_COUNT_W'(remote_leave[b]);
      local_leave_count = local_leave_count + LOCAL_COUNT_W'(local_leave[b]);
    end
  end

  assign local_count_d = local_count + LOCAL_COUNT_W'(local_enter) - local_leave_count;
  assign remote_count_d = remote_count + remote_enter_count - remote_leave_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_count <= '0;
      remote_count <= '0;
      local_idle <= 1'b1;
      remote_idle <= 1'b1;
      free_q <= 8'd254;
      pass_free_q <= 8'd254;
    end else begin
      local_count <= local_count_d;
      remote_count <= remote_count_d;
      local_idle <= local_count_d == '0;
      remote_idle <= remote_count_d == '0;
      free_q <= free_stamps_d;
      pass_free_q <= pass_floor_d - next_d;
    end
  end

  // SCRUBBER POSITION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= '0;
      scrub_row <= '0;
      last_step_t3 <= 1'b0;
      last_step_t4 <= 1'b0;
    end else begin
      slot_count <= slot_count_d;
      if (scrub_slot[BANKS-1]) begin
        scrub_row <= scrub_row + 1'b1;
      end
      last_step_t3 <= scrub_slot[BANKS-1] && scrub_row == '1;
      last_step_t4 <= last_step_t3;
    end
  end


  // INITIALIZATION PASS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_running <= 1'b1;
      init_row <= '0;
    end else begin
      init_running <= init_running_d;
      if (init_running) begin
        init_row <= init_row + 1'b1;
      end
    end
  end

endmodule
