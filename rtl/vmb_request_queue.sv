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
  localparam int WAIT_INDEX_W = $clog2(WAIT_SLOTS)
)(
  input  logic                           clk,
  input  logic                           rst_n,

  // ENQUEUE, END OF T1
  input  logic                           enqueue,
  input  logic [BANK_W-1:0]              enqueue_bank,
  input  logic                           enqueue_long,    // a performed write, which holds two issue slots
  input  logic [ACCESS_W-1:0]           enqueue_payload,
  input  logic [WAIT_W-1:0]              enqueue_wait,    // youngest older remote write to the bank, one a group
  input  logic [WAIT_W-1:0]              wait_issued,     // remote writes granted at this edge

  // ARBITRATION, T2
  output logic [BANKS-1:0]               request,
  output logic [BANKS-1:0]               request_long,
  input  logic [ISSUE-1:0][BANKS-1:0]    accept,          // each one-hot or zero
  output logic [ISSUE_W-1:0]             issued,          // grants at this edge
  output logic [DEPTH-1:0]               grant_slot,
  output logic [DEPTH-1:0]               slot_last_long,  // youngest write of its bank
  output logic [DEPTH-1:0][BANK_W-1:0]   slot_bank,

  // ISSUE, T3
  output logic [ISSUE-1:0]               issue_valid,
  output logic [ISSUE-1:0][ACCESS_W-1:0] issue_payload
);

  logic [DEPTH-1:0]                valid;
  logic [DEPTH-1:0]                long;
  logic [DEPTH-1:0][BANK_W-1:0]    bank;
  logic [DEPTH-1:0][ACCESS_W-1:0] payload;
  logic [DEPTH-1:0][DEPTH-1:0]     after;          // row i: older entries of the same bank
  logic [DEPTH-1:0]                last_long;      // a write with no younger write of its bank
  logic [DEPTH-1:0][WAIT_GROUPS-1:0]                   wait_valid;
  logic [DEPTH-1:0][WAIT_GROUPS-1:0][WAIT_INDEX_W-1:0] wait_index;
  logic [WAIT_GROUPS-1:0]                              enqueue_wait_valid;
  logic [WAIT_GROUPS-1:0][WAIT_INDEX_W-1:0]            enqueue_wait_index;
  logic [DEPTH-1:0][WAIT_GROUPS-1:0]                   wait_done;
  logic [ISSUE-1:0][DEPTH-1:0]     issue_select;
  logic [ISSUE-1:0][DEPTH-1:0]     port_slot;

  logic [DEPTH-1:0]                eligible;
  logic [DEPTH-1:0][BANKS-1:0]     eligible_bank;
  logic [BANKS-1:0][DEPTH-1:0]     bank_head;      // eligible_bank by bank
  logic [DEPTH-1:0][ISSUE-1:0]     slot_port;      // port_slot by slot
  logic [ISSUE-1:0]                port_used;
  logic [DEPTH-1:0]                free_slot;
  logic [DEPTH-1:0]                allocate;
  logic [DEPTH-1:0]                same_bank;

  // HEAD OF EACH BANK
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    assign eligible[i] = valid[i] && !(|(after[i] & valid)) && !(|wait_valid[i]);

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign eligible_bank[i][b] = eligible[i] && bank[i] == BANK_W'(b);
      assign bank_head[b][i] = eligible_bank[i][b];
    end

    for (genvar p = 0; p < ISSUE; p++) begin : g_port
      assign port_slot[p][i] = |(eligible_bank[i] & accept[p]);
      assign slot_port[i][p] = port_slot[p][i];
    end

    assign grant_slot[i] = |slot_port[i];
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_request
    assign request[b] = |bank_head[b];
    assign request_long[b] = |(bank_head[b] & long);
  end

  for (genvar p = 0; p < ISSUE; p++) begin : g_used
    assign port_used[p] = |accept[p];
  end

  always_comb begin
    issued = '0;
    for (int p = 0; p < ISSUE; p++) begin
      if (port_used[p]) begin
        issued = issued + 1'b1;
      end
    end
  end

  // FREE SLOT AND ORDER
  always_comb begin
    free_slot = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        free_slot = '0;
        free_slot[i] = 1'b1;
      end
    end
  end

  assign allocate = {DEPTH{enqueue}} & free_slot;

  for (genvar i = 0; i < DEPTH; i++) begin : g_order
    assign same_bank[i] = valid[i] && !grant_slot[i] && bank[i] == enqueue_bank;
    assign slot_bank[i] = bank[i];
  end

  assign slot_last_long = valid & last_long;

  // R9 WAITS
  // Each group's writes to one bank are granted in order, so an entry keeps only the youngest one of each group.
  always_comb begin
    for (int g = 0; g < WAIT_GROUPS; g++) begin
      enqueue_wait_valid[g] = 1'b0;
      enqueue_wait_index[g] = '0;
      for (int s = 0; s < WAIT_SLOTS; s++) begin
        if (enqueue_wait[g * WAIT_SLOTS + s] && !wait_issued[g * WAIT_SLOTS + s]) begin
          enqueue_wait_valid[g] = 1'b1;
          enqueue_wait_index[g] = WAIT_INDEX_W'(s);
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

  // ENTRIES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~grant_slot) | allocate;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (allocate[i]) begin
        long[i] <= enqueue_long;
        bank[i] <= enqueue_bank;
        payload[i] <= enqueue_payload;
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

  // A new entry waits for every older entry of its bank, and no older entry waits for it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after <= '0;
      wait_valid <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (allocate[i]) begin
          after[i] <= same_bank;
          wait_valid[i] <= enqueue_wait_valid;
        end else begin
          after[i] <= after[i] & ~allocate;
          wait_valid[i] <= wait_valid[i] & ~wait_done[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (allocate[i]) begin
        wait_index[i] <= enqueue_wait_index;
      end
    end
  end

  // ISSUE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_select <= '0;
    end else begin
      issue_select <= port_slot;
    end
  end

  for (genvar p = 0; p < ISSUE; p++) begin : g_issue
    assign issue_valid[p] = |issue_select[p];

    always_comb begin
      issue_payload[p] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        if (issue_select[p][i]) begin
          issue_payload[p] = issue_payload[p] | payload[i];
        end
      end
    end
  end

endmodule
