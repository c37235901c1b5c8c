// Gated request queue against its release 1.0 version, both started in any one state.
module top_queues_request
  import vmb_pkg::*;
#(
  parameter bit LOCAL = 1'b0,                 // the local queue, else a channel queue, sized as in vmb_top
  localparam int DEPTH = LOCAL ? 14 : 8,
  localparam int ACCESS_W = LOCAL ? 82 : 76,
  localparam int WAIT_GROUPS = LOCAL ? CHANNELS : 1,
  localparam int WAIT_SLOTS = LOCAL ? 8 : 2,
  localparam int ISSUE = LOCAL ? 2 : 1,
  localparam int WAIT_W = WAIT_GROUPS * WAIT_SLOTS,
  localparam int ISSUE_W = $clog2(ISSUE + 1)
)(
  (* gclk *) input logic              formal_clk,
  input  logic                        rst_n,
  input  logic                        enqueue,
  input  logic [BANK_W-1:0]           enqueue_bank,
  input  logic                        enqueue_long,
  input  logic [ACCESS_W-1:0]         enqueue_payload,
  input  logic [WAIT_W-1:0]           enqueue_wait,
  input  logic [WAIT_W-1:0]           wait_issued,
  input  logic                        enqueue_squashed,
  input  logic                        squash,
  input  logic [ISSUE-1:0][BANKS-1:0] accept
);

  logic clk = 1'b0;
  logic started = 1'b0;

  always_ff @(posedge formal_clk) begin
    clk <= !clk;
  end

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // BOTH VERSIONS
  logic [1:0][BANKS-1:0]               request;
  logic [1:0][BANKS-1:0]               request_long;
  logic [1:0][ISSUE_W-1:0]             issued;
  logic [1:0][DEPTH-1:0]               grant_slot;
  logic [1:0][DEPTH-1:0]               slot_last_long;
  logic [1:0][DEPTH-1:0][BANK_W-1:0]   slot_bank;
  logic [1:0][ISSUE-1:0]               issue_valid;
  logic [1:0][ISSUE-1:0][ACCESS_W-1:0] issue_payload;

  vmb_request_queue_release #(
    .DEPTH      (DEPTH),
    .ACCESS_W   (ACCESS_W),
    .WAIT_GROUPS(WAIT_GROUPS),
    .WAIT_SLOTS (WAIT_SLOTS),
    .ISSUE      (ISSUE)
  ) u_release (
    .clk            (clk),
    .rst_n          (rst_n),
    .enqueue        (enqueue),
    .enqueue_bank   (enqueue_bank),
    .enqueue_long   (enqueue_long),
    .enqueue_payload(enqueue_payload),
    .enqueue_wait   (enqueue_wait),
    .wait_issued    (wait_issued),
    .request        (request[0]),
    .request_long   (request_long[0]),
    .accept         (accept),
    .issued         (issued[0]),
    .grant_slot     (grant_slot[0]),
    .slot_last_long (slot_last_long[0]),
    .slot_bank      (slot_bank[0]),
    .issue_valid    (issue_valid[0]),
    .issue_payload  (issue_payload[0])
  );

  vmb_request_queue #(
    .DEPTH      (DEPTH),
    .ACCESS_W   (ACCESS_W),
    .WAIT_GROUPS(WAIT_GROUPS),
    .WAIT_SLOTS (WAIT_SLOTS),
    .ISSUE      (ISSUE)
  ) u_gated (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .enqueue        (enqueue),
    .enqueue_bank   (enqueue_bank),
    .enqueue_long   (enqueue_long),
    .enqueue_payload(enqueue_payload),
    .enqueue_wait   (enqueue_wait),
    .wait_issued    (wait_issued),
    .enqueue_squashed(enqueue_squashed),
    .squash         (squash),
    .request        (request[1]),
    .request_long   (request_long[1]),
    .accept         (accept),
    .issued         (issued[1]),
    .grant_slot     (grant_slot[1]),
    .slot_last_long (slot_last_long[1]),
    .slot_bank      (slot_bank[1]),
    .issue_valid    (issue_valid[1]),
    .issue_payload  (issue_payload[1]),
    .issue_squashed ()
  );

  // STATE OF BOTH VERSIONS
  logic same_state;

  assign same_state = u_gated.valid == u_release.valid && u_gated.long == u_release.long
                      && u_gated.bank == u_release.bank && u_gated.payload == u_release.payload
                      && u_gated.after == u_release.after && u_gated.last_long == u_release.last_long
                      && u_gated.wait_valid == u_release.wait_valid && u_gated.wait_index == u_release.wait_index
                      && u_gated.issue_select == u_release.issue_select && u_gated.head == u_release.head
                      && u_gated.request == u_release.request && u_gated.request_long == u_release.request_long
                      && u_gated.issue_valid == u_release.issue_valid;

  always @(*) begin
    if (!started) begin
      assume (same_state);
    end
  end

  // PORTS AND STATE
  always @(*) begin
    if (started) begin
      assert (request[1] == request[0]);
      assert (request_long[1] == request_long[0]);
      assert (issued[1] == issued[0]);
      assert (grant_slot[1] == grant_slot[0]);
      assert (slot_last_long[1] == slot_last_long[0]);
      assert (slot_bank[1] == slot_bank[0]);
      assert (issue_valid[1] == issue_valid[0]);
      assert (issue_payload[1] == issue_payload[0]);
      assert (same_state);
    end
  end

  // REACHED
  always @(*) begin
    cover (started && rst_n && |issue_valid[1] && |grant_slot[1]);
  end

endmodule
