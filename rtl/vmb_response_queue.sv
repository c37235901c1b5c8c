// Response queue of one destination, filled in grant order: tag fields in T3, then the word from the bank in T5.
module vmb_response_queue #(
  parameter int DEPTH = 8,
  parameter int TAG_FIELDS_W = 10,
  parameter int WORD_W = 64,
  parameter int PUSHES = 1                      // 2 needs an even DEPTH
)(
  input  logic                                clk,
  input  logic                                rst_n,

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
  logic [COUNT_W-1:0]                 count;          // filled entries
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
  always_comb begin
    note_entry = '0;
    fill_entry = '0;
    for (int p = 0; p < PUSHES; p++) begin
      if (note[p]) begin
        note_entry[step(note_index, p)] = 1'b1;
      end
      if (push[p]) begin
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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      note_index <= '0;
      fill_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      note_index <= step(note_index, int'(noted));
      fill_index <= step(fill_index, int'(pushed));
      if (pop) begin
        read_index <= step(read_index, 1);
      end
      count <= count + pushed - COUNT_W'(pop);
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (note_entry[i]) begin
        tag_fields[i] <= note_lane[i % PUSHES];
      end
      if (fill_entry[i]) begin
        word[i] <= push_lane[i % PUSHES];
      end
    end
  end

  assign not_empty = count != '0;
  assign two_waiting = count > COUNT_W'(1);
  assign head_tag_fields = tag_fields[read_index];
  assign head_word = word[read_index];

endmodule
