// Phase-qualified registers between one channel and the top's core logic.
module vmb_port_register
  import vmb_pkg::*;
#(
  parameter int QUEUE_ENTRIES = 4,
  parameter int RESPONSE_ENTRIES = 4
)(
  input  logic                clk,
  input  logic                rst_n,

  // CHANNEL STATUS
  input  logic                half_phase,
  input  logic                quarter_phase,
  input  logic                link_up,

  // REQUESTS FROM THE CHANNEL
  input  logic                req_valid,
  output logic                req_ready,
  input  logic                req_write,
  input  logic [ADDR_W-1:0]   req_addr,
  input  logic [DATA_W-1:0]   req_data,
  input  logic [CYCLE_W-1:0]  req_cycle,
  input  logic [TAG_W-1:0]    req_tag,
  input  logic                req_epoch,

  // RESPONSES TO THE CHANNEL
  input  logic                rsp_ready,
  output logic                rsp_valid,

  // CONFIGURATION FROM THE CHANNEL
  input  logic                cfg_valid,
  input  logic [BANKS-1:0]    cfg_bank_enable,
  input  logic [SEED_W-1:0]   cfg_hash_seed,
  output logic                config_valid,
  output logic [BANKS-1:0]    config_bank_enable,
  output logic [SEED_W-1:0]   config_hash_seed,

  // SQUASH NOTICE TO THE CHANNEL
  output logic                sq_valid,
  output logic [CYCLE_W-1:0]  sq_cycle,
  input  logic                squash,
  input  logic [CYCLE_W-1:0]  squash_cycle,

  // T0 AND T1 TOWARD THE QUEUE
  input  logic                take_enable,
  input  logic [CYCLE_W-1:0]  committed_cycle,
  input  logic                committed_step,     // committed_cycle becomes squash_cycle at this edge
  output logic                committed_write_t0, // a committed-cycle write is in the T0 register
  output logic                committed_write_t1, // and enters T1 at this edge
  output logic                t1_valid,
  output logic                t1_write,
  output logic                t1_late,
  output logic [ADDR_W-1:0]   t1_addr,
  output logic [DATA_W-1:0]   t1_data,
  output logic [TAG_W-1:0]    t1_tag,
  output logic                t1_epoch,
  output logic                t1_counted,         // a committed-cycle write
  input  logic                issued,             // the queue granted one of ours at the last edge

  // RESPONSE QUEUE, WHOSE HEAD DRIVES THE RSP FIELDS
  input  logic                response_waiting,
  input  logic                response_two_waiting,
  output logic                response_pop,
  output logic [1:0]          response_above      // credit above 0 and above 1
);

  localparam int TAKEN_W = $clog2(QUEUE_ENTRIES + 1);
  localparam int CREDIT_W = $clog2(RESPONSE_ENTRIES + 1);

  logic               half_phase_q;
  logic               link_up_q;
  logic               old_session;        // accesses taken before the last link reset are still in the top
  logic               session_open;
  logic               drained;
  logic [2:0]         quarter_phase_q;
  logic               half_edge;          // sample and launch toward clk_half at this edge
  logic               quarter_edge;       // launch toward clk_quarter at this edge
  logic               capture;
  logic [TAKEN_W-1:0] taken;              // in T0, T1 or the queue
  logic [CREDIT_W-1:0] credit;
  logic               squash_pending;
  logic               t0_valid;
  logic               t0_valid_next;
  logic               t0_write_next;
  logic [CYCLE_W-1:0] t0_cycle_next;
  logic               t0_write;
  logic [ADDR_W-1:0]  t0_addr;
  logic [DATA_W-1:0]  t0_data;
  logic [CYCLE_W-1:0] t0_cycle;
  logic [TAG_W-1:0]   t0_tag;
  logic               t0_epoch;
  logic [CYCLE_W-1:0] distance;           // request cycle less the committed cycle
  logic               waiting;
  logic               move;               // T0 to T1 at this edge
  logic               discard;            // a waiting write is dropped at this edge
  logic               launch;
  logic               credit_return;
  logic [CYCLE_W-1:0] squash_pending_cycle;

  // PHASES
  // Half-rate signals are sampled and launched at the edge that closes the cycle after a half_phase cycle.
  // Quarter-rate signals are launched three cycles after a quarter_phase cycle, at the start of the next one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_phase_q <= 1'b0;
      quarter_phase_q <= '0;
      link_up_q <= 1'b0;
    end else begin
      half_phase_q <= half_phase;
      quarter_phase_q <= {quarter_phase_q[1:0], quarter_phase};
      link_up_q <= link_up;
    end
  end

  assign half_edge = half_phase_q;
  assign quarter_edge = quarter_phase_q[2];

  // REQUEST CAPTURE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
      t0_valid <= 1'b0;
      taken <= '0;
    end else begin
      if (half_edge) begin
        req_ready <= capture;
      end
      t0_valid <= t0_valid_next;
      taken <= taken + TAKEN_W'(capture) - TAKEN_W'(issued) - TAKEN_W'(discard);
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      t0_write <= req_write;
      t0_addr <= req_addr;
      t0_data <= req_data;
      t0_cycle <= req_cycle;
      t0_tag <= req_tag;
      t0_epoch <= req_epoch;
    end
  end

  // CYCLE CHECK
  // A write of a later cycle (distance 1 to 127) waits in T0 and holds the port. An earlier one is late.
  assign distance = t0_cycle - committed_cycle;
  assign waiting = t0_write && distance != '0 && !distance[CYCLE_W-1];
  assign move = t0_valid && !waiting;
  // T0 must be empty for a capture, so that it still holds the request in T1. A write that ends its wait in a half-edge
  // cycle therefore delays the next capture by one half period.
  assign capture = half_edge && session_open && take_enable && req_valid && taken < TAKEN_W'(QUEUE_ENTRIES)
                   && !t0_valid;

  // A waiting write of a link that went down would hold the port into the next session, so it is dropped unperformed.
  assign discard = t0_valid && waiting && !link_up_q;
  assign t0_valid_next = capture || (t0_valid && !move && !discard);
  assign t0_write_next = capture ? req_write : t0_write;
  assign t0_cycle_next = capture ? req_cycle : t0_cycle;

  // The drain flag for the replay control is registered from the next T0 state and the next committed cycle, so it
  // holds in each cycle what the T0 register and committed_cycle give in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed_write_t0 <= 1'b0;
    end else begin
      committed_write_t0 <= t0_valid_next && t0_write_next
                            && t0_cycle_next == (committed_step ? squash_cycle : committed_cycle);
    end
  end

  assign committed_write_t1 = move && t0_write && distance == '0;

  // T1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
    end else begin
      t1_valid <= move;
    end
  end

  // Only the cycle check is registered, because committed_cycle can change at the move edge.
  always_ff @(posedge clk) begin
    t1_late <= t0_write && distance[CYCLE_W-1];
    t1_counted <= t0_write && distance == '0;
  end

  assign t1_write = t0_write;
  assign t1_addr = t0_addr;
  assign t1_data = t0_data;
  assign t1_tag = t0_tag;
  assign t1_epoch = t0_epoch;

  // SESSION
  // After a link reset no access is taken until every access taken before it has left the top and its response entry
  // is free again, because the one-bit link epoch repeats after two resets. Responses are dropped until then.
  assign drained = taken == '0 && credit == CREDIT_W'(RESPONSE_ENTRIES) && !response_waiting;
  assign session_open = link_up_q && !old_session;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      old_session <= 1'b1;
    end else begin
      old_session <= !link_up_q || (old_session && !drained);
    end
  end

  // RESPONSE LAUNCH
  // The queue head drives the rsp fields, so a launched response stays in the queue until the next half edge, when
  // the channel has taken it. Its credit returns at the launch: a grant made with it writes its tag fields at the end
  // of its T3, two edges later, which is no earlier than the pop. While the session is not open, responses are popped
  // as they arrive and dropped.
  assign launch = half_edge && rsp_ready && (rsp_valid ? response_two_waiting : response_waiting);
  assign response_pop = session_open ? half_edge && rsp_valid : response_waiting;
  assign credit_return = (session_open && launch) || (response_pop && !rsp_valid);
  // A grant is counted one edge late. The two compares are registered, and the crossbar holds back the grant of the
  // last edge from its own grant register.
  logic [CREDIT_W-1:0] credit_next;
  logic [1:0]          credit_above;      // credit > 0 and credit > 1

  assign credit_next = credit - CREDIT_W'(issued) + CREDIT_W'(credit_return);
  assign response_above = credit_above;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      credit <= CREDIT_W'(RESPONSE_ENTRIES);
      credit_above <= 2'b11;
    end else begin
      if (!session_open) begin
        rsp_valid <= 1'b0;
      end else if (half_edge) begin
        rsp_valid <= launch;
      end
      credit <= credit_next;
      credit_above <= {credit_next > CREDIT_W'(1), credit_next != '0};
    end
  end

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_valid <= 1'b0;
    end else begin
      config_valid <= half_edge && link_up_q && cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (half_edge && cfg_valid) begin
      config_bank_enable <= cfg_bank_enable;
      config_hash_seed <= cfg_hash_seed;
    end
  end

  // SQUASH NOTICE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      squash_pending <= 1'b0;
      sq_valid <= 1'b0;
    end else begin
      if (!link_up_q || quarter_edge) begin
        squash_pending <= 1'b0;
      end else if (squash) begin
        squash_pending <= 1'b1;
      end
      if (!link_up_q) begin
        sq_valid <= 1'b0;
      end else if (quarter_edge) begin
        sq_valid <= squash || squash_pending;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (squash) begin
      squash_pending_cycle <= squash_cycle;
    end
    if (quarter_edge && squash) begin
      sq_cycle <= squash_cycle;
    end else if (quarter_edge && squash_pending) begin
      sq_cycle <= squash_pending_cycle;
    end
  end

endmodule
