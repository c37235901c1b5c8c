// Request queue of one source, issued in order within a bank and out of order across banks.
module vmb_request_queue
  import vmb_pkg::*;
#(
  parameter int DEPTH = 4,
  parameter int ACCESS_W = 80,
  parameter int WAIT_GROUPS = 1,             // queues whose writes an entry may wait for
  parameter int WAIT_SLOTS = 2,              // entries of each of those queues
  parameter int ISSUE = 1,                   // grants a cycle, each to another bank
  localparam int WAIT_W = WAIT_GROUPS * WAIT_SLOTS,
  localparam int ISSUE_W = $clog2(ISSUE + 1),
  localparam int WAIT_INDEX_W = $clog2(WAIT_SLOTS),
  localparam int INDEX_W = $clog2(DEPTH)
)(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // ENQUEUE, END OF T1
  input  logic                           enqueue,
  input  logic [BANK_W-1:0]              enqueue_bank,
  input  logic                           enqueue_long,    // a performed write, which holds two issue slots
  input  logic [ACCESS_W-1:0]           enqueue_payload,
  input  logic [WAIT_W-1:0]              enqueue_wait,    // youngest older remote write to the bank, one a group
  input  logic [WAIT_W-1:0]              wait_issued,     // remote writes granted at the last edge
  input  logic                           enqueue_squashed, // a squash took effect since the access was taken
  input  logic                           squash,          // a squash takes effect at this edge

  // OFFER REGISTERS AND GRANT, T2
  output logic [BANKS-1:0]               request,
  output logic [BANKS-1:0]               request_long,
  input  logic [ISSUE-1:0][BANKS-1:0]    accept,          // each one-hot or zero
  output logic [ISSUE_W-1:0]             issued,          // grants made at the last edge
  output logic [DEPTH-1:0]               grant_slot,      // entries granted at the last edge
  output logic [DEPTH-1:0]               slot_last_long,  // youngest write of its bank
  output logic [DEPTH-1:0][BANK_W-1:0]   slot_bank,

  // ISSUE, T3
  output logic [ISSUE-1:0]               issue_valid,
  output logic [ISSUE-1:0][ACCESS_W-1:0] issue_payload,
  output logic [ISSUE-1:0]               issue_squashed
);

  logic [DEPTH-1:0]                valid;
  logic [DEPTH-1:0]                long;
  logic [DEPTH-1:0][BANK_W-1:0]    bank;
  logic [DEPTH-1:0][ACCESS_W-1:0] payload;
  logic [DEPTH-1:0]                squashed;       // a squash took effect since the access was taken
  logic [DEPTH-1:0][DEPTH-1:0]     after;          // row i: older entries of the same bank
  logic [DEPTH-1:0]                last_long;      // a write with no younger write of its bank
  logic [DEPTH-1:0][WAIT_GROUPS-1:0]                   wait_valid;
  logic [DEPTH-1:0][WAIT_GROUPS-1:0][WAIT_INDEX_W-1:0] wait_index;
  logic [WAIT_GROUPS-1:0]                              enqueue_wait_valid;
  logic [WAIT_GROUPS-1:0][WAIT_INDEX_W-1:0]            enqueue_wait_index;
  logic [DEPTH-1:0][WAIT_GROUPS-1:0]                   wait_done;
  logic [ISSUE-1:0][DEPTH-1:0]     issue_select;
  logic [DEPTH-1:0]                head;           // entry offered in its bank

  logic [DEPTH-1:0]                freed;          // granted at the last edge, free at the next
  logic [DEPTH-1:0]                free_slot;
  logic [DEPTH-1:0]                allocate;
  logic [DEPTH-1:0]                same_bank;
  logic [DEPTH-1:0]                valid_next;
  logic [DEPTH-1:0]                long_next;
  logic [DEPTH-1:0][BANK_W-1:0]    bank_next;
  logic [DEPTH-1:0][DEPTH-1:0]     after_next;
  logic [DEPTH-1:0][WAIT_GROUPS-1:0] wait_valid_next;
  logic [DEPTH-1:0]                eligible_next;
  logic [BANKS-1:0]                request_next;
  logic [BANKS-1:0]                request_long_next;
  logic [ISSUE-1:0][DEPTH-1:0]     select_next;

  // GRANTS OF THE LAST EDGE
  // A granted entry stays valid through its issue slot, where it still drives the payload, and leaves at the next
  // edge. The crossbar masks its offer in that slot.
  always_comb begin
    freed = '0;
    for (int p = 0; p < ISSUE; p++) begin
      freed = freed | issue_select[p];
    end
  end

  assign grant_slot = freed;

  always_comb begin
    issued = '0;
    for (int p = 0; p < ISSUE; p++) begin
      issued = issued + ISSUE_W'(issue_valid[p]);
    end
  end

  // FREE SLOT AND ORDER
  always_comb begin
    free_slot = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!valid[i] || freed[i]) begin
        free_slot = '0;
        free_slot[i] = 1'b1;
      end
    end
  end

  assign allocate = {DEPTH{enqueue}} & free_slot;

  for (genvar i = 0; i < DEPTH; i++) begin : g_order
    assign same_bank[i] = valid[i] && !freed[i] && bank[i] == enqueue_bank;
    assign slot_bank[i] = bank[i];
  end

  assign slot_last_long = valid & last_long;

  // R9 WAITS
  // Each group's writes to one bank are granted in order, so an entry keeps only the youngest one of each group.
  // At most one slot of a group is the youngest write of a bank, so the index is an OR of the hits.
  always_comb begin
    for (int g = 0; g < WAIT_GROUPS; g++) begin
      enqueue_wait_valid[g] = 1'b0;
      enqueue_wait_index[g] = '0;
      for (int s = 0; s < WAIT_SLOTS; s++) begin
        if (enqueue_wait[g * WAIT_SLOTS + s] && !wait_issued[g * WAIT_SLOTS + s]) begin
          enqueue_wait_valid[g] = 1'b1;
          enqueue_wait_index[g] = enqueue_wait_index[g] | WAIT_INDEX_W'(s);
        end
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_wait
    for (genvar g = 0; g < WAIT_GROUPS; g++) begin : g_group
      logic [WAIT_SLOTS-1:0] group_issued;

      assign group_issued = wait_issued[g * WAIT_SLOTS +: WAIT_SLOTS];
      assign wait_done[i][g] = group_issued[wait_index[i][g]];
    end
  end

  // NEXT STATE
  // A new entry waits for every older entry of its bank, and no older entry waits for it.
  assign valid_next = (valid & ~freed) | allocate;

  for (genvar i = 0; i < DEPTH; i++) begin : g_next
    assign long_next[i] = allocate[i] ? enqueue_long : long[i];
    assign bank_next[i] = allocate[i] ? enqueue_bank : bank[i];
    assign after_next[i] = allocate[i] ? same_bank : after[i] & ~allocate;
    assign wait_valid_next[i] = allocate[i] ? enqueue_wait_valid : wait_valid[i] & ~wait_done[i];
    assign eligible_next[i] = valid_next[i] && !(|(after_next[i] & valid_next)) && !(|wait_valid_next[i]);
  end

  // OFFERS OF THE NEXT CYCLE
  // At most one entry of a bank is eligible, because every younger one waits for it.
  always_comb begin
    request_next = '0;
    request_long_next = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (eligible_next[i] && bank_next[i] == BANK_W'(b)) begin
          request_next[b] = 1'b1;
          request_long_next[b] = request_long_next[b] | long_next[i];
        end
      end
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      after <= '0;
      wait_valid <= '0;
      request <= '0;
      request_long <= '0;
      head <= '0;
    end else begin
      valid <= valid_next;
      after <= after_next;
      wait_valid <= wait_valid_next;
      request <= request_next;
      request_long <= request_long_next;
      head <= eligible_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (allocate[i]) begin
        long[i] <= enqueue_long;
        bank[i] <= enqueue_bank;
        wait_index[i] <= enqueue_wait_index;
      end
    end
  end

  // The payload loads into the free entry whether or not an access enqueues, so that its wide enable does not wait
  // for the port's enqueue decision. An entry that stays free ignores its payload, and an occupied entry's gate stays
  // shut because free_slot takes only an invalid entry or one that leaves at this edge.
  for (genvar i = 0; i < DEPTH; i++) begin : g_payload
    vmb_gated_register #(
      .WIDTH(ACCESS_W)
    ) u_payload (
      .clk        (clk),
      .enable     (free_slot[i]),
      .test_enable(scan_en),
      .d          (enqueue_payload),
      .q          (payload[i])
    );
  end

  // SQUASHED BITS
  // These stay outside the gated payload, because a squash must reach an entry that waits. Every entry takes the
  // squash, so a free one holds no meaning until it is written.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (allocate[i]) begin
        squashed[i] <= enqueue_squashed || squash;
      end else begin
        squashed[i] <= squashed[i] || squash;
      end
    end
  end

  // A write stops being the youngest of its bank when another write to the bank is enqueued.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (allocate[i]) begin
        last_long[i] <= enqueue_long;
      end else if (enqueue && enqueue_long && same_bank[i]) begin
        last_long[i] <= 1'b0;
      end
    end
  end

  // ISSUE
  // An entry offered in its bank is the only one of that bank, so the accepted bank names it through the entry's own
  // bank field, which is stable from a flop.
  for (genvar i = 0; i < DEPTH; i++) begin : g_select
    for (genvar p = 0; p < ISSUE; p++) begin : g_port
      assign select_next[p][i] = head[i] && accept[p][bank[i]];
    end
  end

  // issue_valid is kept as its own register so that the grant counts reach the credits straight from a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_select <= '0;
      issue_valid <= '0;
    end else begin
      issue_select <= select_next;
      for (int p = 0; p < ISSUE; p++) begin
        issue_valid[p] <= |accept[p];
      end
    end
  end

  for (genvar p = 0; p < ISSUE; p++) begin : g_issue

    always_comb begin
      issue_payload[p] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        if (issue_select[p][i]) begin
          issue_payload[p] = issue_payload[p] | payload[i];
        end
      end
    end

    assign issue_squashed[p] = |(issue_select[p] & squashed);
  end

endmodule
