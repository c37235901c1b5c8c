// Gated response queue against its release 1.0 version under the top's reservations.
module top_queues_response #(
  parameter bit LOCAL = 1'b0,                 // the local queue, else a channel queue, sized as in vmb_top
  localparam int DEPTH = 8,
  localparam int TAG_FIELDS_W = 10,
  localparam int WORD_W = 64,
  localparam int PUSHES = LOCAL ? 2 : 1,
  localparam bit HEAD_REGISTER = !LOCAL,
  localparam int COUNT_W = $clog2(DEPTH + 1) + 1
)(
  (* gclk *) input logic                      formal_clk,
  input  logic                                rst_n,
  input  logic [PUSHES-1:0]                   note,
  input  logic [PUSHES-1:0][TAG_FIELDS_W-1:0] note_data,
  input  logic [PUSHES-1:0]                   push,
  input  logic [PUSHES-1:0][WORD_W-1:0]       push_data,
  input  logic                                pop
);

  logic clk = 1'b0;
  logic started = 1'b0;

  always_ff @(posedge formal_clk) begin
    clk <= !clk;
  end

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // RESERVATIONS
  // An entry is noted in T3 only when it is free or popped at that edge, its word is pushed in T5 only after its
  // note, and only a filled head is popped. Port 1 never acts without port 0.
  logic [COUNT_W-1:0] noted;
  logic [COUNT_W-1:0] pushed;
  logic [COUNT_W-1:0] held;                  // noted and not popped
  logic [COUNT_W-1:0] filled;                // pushed and not popped

  always_comb begin
    noted = '0;
    pushed = '0;
    for (int p = 0; p < PUSHES; p++) begin
      noted = noted + COUNT_W'(note[p]);
      pushed = pushed + COUNT_W'(push[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      filled <= '0;
    end else begin
      held <= held + noted - COUNT_W'(pop);
      filled <= filled + pushed - COUNT_W'(pop);
    end
  end

  always @(*) begin
    assume (held + noted <= COUNT_W'(DEPTH) + COUNT_W'(pop));
    assume (filled + pushed <= held);
    if (pop) assume (filled != '0);
    for (int p = 1; p < PUSHES; p++) begin
      if (note[p]) assume (note[p - 1]);
      if (push[p]) assume (push[p - 1]);
    end
  end

  // BOTH VERSIONS
  logic [1:0]                   not_empty;
  logic [1:0]                   two_waiting;
  logic [1:0][TAG_FIELDS_W-1:0] head_tag_fields;
  logic [1:0][WORD_W-1:0]       head_word;

  vmb_response_queue_release #(
    .DEPTH       (DEPTH),
    .TAG_FIELDS_W(TAG_FIELDS_W),
    .WORD_W      (WORD_W),
    .PUSHES      (PUSHES)
  ) u_release (
    .clk            (clk),
    .rst_n          (rst_n),
    .note           (note),
    .note_data      (note_data),
    .push           (push),
    .push_data      (push_data),
    .pop            (pop),
    .not_empty      (not_empty[0]),
    .two_waiting    (two_waiting[0]),
    .head_tag_fields(head_tag_fields[0]),
    .head_word      (head_word[0])
  );

  vmb_response_queue #(
    .DEPTH        (DEPTH),
    .TAG_FIELDS_W (TAG_FIELDS_W),
    .WORD_W       (WORD_W),
    .PUSHES       (PUSHES),
    .HEAD_REGISTER(HEAD_REGISTER)
  ) u_gated (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .note           (note),
    .note_data      (note_data),
    .push           (push),
    .push_data      (push_data),
    .pop            (pop),
    .not_empty      (not_empty[1]),
    .two_waiting    (two_waiting[1]),
    .head_tag_fields(head_tag_fields[1]),
    .head_word      (head_word[1])
  );

  // STATE OF BOTH VERSIONS
  // Both versions start in any one state that the reservations can leave, and the gated one's count of noted entries
  // follows them.
  logic same_state;

  assign same_state = u_gated.tag_fields == u_release.tag_fields && u_gated.word == u_release.word
                      && u_gated.note_index == u_release.note_index && u_gated.fill_index == u_release.fill_index
                      && u_gated.read_index == u_release.read_index && u_gated.count == u_release.count
                      && held <= COUNT_W'(DEPTH) && filled <= held
                      && u_gated.held == held[COUNT_W-2:0] && u_gated.count == filled[COUNT_W-2:0];

  always @(*) begin
    if (!started) begin
      assume (same_state);
    end
  end

  // PORTS AND STATE
  always @(*) begin
    if (started) begin
      assert (not_empty[1] == not_empty[0]);
      assert (two_waiting[1] == two_waiting[0]);
      assert (head_tag_fields[1] == head_tag_fields[0]);
      assert (head_word[1] == head_word[0]);
      assert (same_state);
    end
  end

  // REACHED
  // A full queue that takes a note at the edge of its pop, and a push into the last free entry.
  always @(*) begin
    cover (started && rst_n && held == COUNT_W'(DEPTH) && note[0] && pop);
    cover (started && rst_n && filled == COUNT_W'(DEPTH - 1) && push[0]);
  end

endmodule
