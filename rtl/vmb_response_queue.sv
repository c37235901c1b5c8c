// Response queue of one destination, filled in grant order: tag fields in T3, then the word from the bank in T5.
module vmb_response_queue #(
  parameter int DEPTH = 8,
  parameter int TAG_FIELDS_W = 10,
  parameter int WORD_W = 64,
  parameter int PUSHES = 1,                     // 2 needs an even DEPTH
  parameter bit HEAD_REGISTER = 1'b0            // head from one register, for a consumer on another ratio
)(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // T3, THE ISSUE SLOT
  input  logic [PUSHES-1:0]                   note,           // in grant order, port 0 first
  input  logic [PUSHES-1:0][TAG_FIELDS_W-1:0] note_data,

  // T5, FROM THE RESPONSE CROSSBAR
  input  logic [PUSHES-1:0]                   push,           // in the same order, three cycles later
  input  logic [PUSHES-1:0][WORD_W-1:0]       push_data,

  // HEAD
  input  logic                                pop,
  output logic                                not_empty,
  output logic                                two_waiting,    // a second filled entry behind the head
  output logic [TAG_FIELDS_W-1:0]             head_tag_fields,
  output logic [WORD_W-1:0]                   head_word
);

  localparam int INDEX_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][TAG_FIELDS_W-1:0] tag_fields;
  logic [DEPTH-1:0][WORD_W-1:0]       word;
  logic [INDEX_W-1:0]                 note_index;
  logic [INDEX_W-1:0]                 fill_index;
  logic [INDEX_W-1:0]                 read_index;
  logic [INDEX_W-1:0]                 read_step;
  logic [COUNT_W-1:0]                 count;          // filled entries
  logic [COUNT_W-1:0]                 held;           // noted entries, filled or not
  logic [COUNT_W-1:0]                 noted;
  logic [COUNT_W-1:0]                 pushed;
  logic [DEPTH-1:0]                   note_entry;
  logic [DEPTH-1:0]                   fill_entry;
  logic [PUSHES-1:0][TAG_FIELDS_W-1:0] note_lane;     // by entry parity when PUSHES = 2
  logic [PUSHES-1:0][WORD_W-1:0]      push_lane;

  function automatic logic [INDEX_W-1:0] step(input logic [INDEX_W-1:0] index, input int offset);
    int sum;
    sum = int'(index) + offset;
    return sum >= DEPTH ? INDEX_W'(sum - DEPTH) : INDEX_W'(sum);
  endfunction

  always_comb begin
    noted = '0;
    pushed = '0;
    for (int p = 0; p < PUSHES; p++) begin
      noted = noted + COUNT_W'(note[p]);
      pushed = pushed + COUNT_W'(push[p]);
    end
  end

  // ENTRY SELECT
  // Port 1 never acts without port 0, so with two ports an entry takes port 0 when its parity matches the pointer's.
  // Each entry then loads from one lane, and the lane mux is shared by half the entries.
  // A select opens the entry's gate only while the entry is free, judged from the registered counts. A note may land
  // on the head that is popped at the same edge, because a channel port returns its credit at the launch.
  always_comb begin
    note_entry = '0;
    fill_entry = '0;
    for (int p = 0; p < PUSHES; p++) begin
      if (note[p] && (int'(held) + p < DEPTH || (pop && int'(held) + p == DEPTH))) begin
        note_entry[step(note_index, p)] = 1'b1;
      end
      if (push[p] && int'(count) + p < DEPTH) begin
        fill_entry[step(fill_index, p)] = 1'b1;
      end
    end
  end

  if (PUSHES == 2) begin : g_lanes
    assign note_lane[0] = note_index[0] ? note_data[1] : note_data[0];
    assign note_lane[1] = note_index[0] ? note_data[0] : note_data[1];
    assign push_lane[0] = fill_index[0] ? push_data[1] : push_data[0];
    assign push_lane[1] = fill_index[0] ? push_data[0] : push_data[1];
  end else begin : g_lane
    assign note_lane = note_data;
    assign push_lane = push_data;
  end

  // POINTERS
  assign read_step = pop ? step(read_index, 1) : read_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      note_index <= '0;
      fill_index <= '0;
      read_index <= '0;
      count <= '0;
      held <= '0;
    end else begin
      note_index <= step(note_index, int'(noted));
      fill_index <= step(fill_index, int'(pushed));
      read_index <= read_step;
      count <= count + pushed - COUNT_W'(pop);
      held <= held + noted - COUNT_W'(pop);
    end
  end

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    vmb_gated_register #(
      .WIDTH(TAG_FIELDS_W)
    ) u_tag_fields (
      .clk        (clk),
      .enable     (note_entry[i]),
      .test_enable(scan_en),
      .d          (note_lane[i % PUSHES]),
      .q          (tag_fields[i])
    );

    vmb_gated_register #(
      .WIDTH(WORD_W)
    ) u_word (
      .clk        (clk),
      .enable     (fill_entry[i]),
      .test_enable(scan_en),
      .d          (push_lane[i % PUSHES]),
      .q          (word[i])
    );
  end

  assign not_empty = count != '0;
  assign two_waiting = count > COUNT_W'(1);

  // HEAD
  // The head register reads ahead: it takes the entry that read_index names after this edge, or that entry's write
  // at this edge straight from its lane, so it always equals the entry at read_index.
  if (HEAD_REGISTER) begin : g_head_register
    logic [INDEX_W-1:0] read_next;

    assign read_next = rst_n ? read_step : '0;

    always_ff @(posedge clk) begin
      head_tag_fields <= note_entry[read_next] ? note_lane[int'(read_next) % PUSHES] : tag_fields[read_next];
      head_word <= fill_entry[read_next] ? push_lane[int'(read_next) % PUSHES] : word[read_next];
    end
  end else begin : g_head_select
    assign head_tag_fields = tag_fields[read_index];
    assign head_word = word[read_index];
  end

endmodule
