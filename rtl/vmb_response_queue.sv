// Response queue of one destination, first in first out, with one or two writes a cycle.
module vmb_response_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 80,
  parameter int PUSHES = 1
)(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [PUSHES-1:0]             push,          // in order, port 0 first
  input  logic [PUSHES-1:0][WIDTH-1:0]  push_data,
  input  logic                          pop,
  output logic                          not_empty,
  output logic [WIDTH-1:0]              head
);

  localparam int INDEX_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0]     entry;
  logic [INDEX_W-1:0]              write_index;
  logic [INDEX_W-1:0]              read_index;
  logic [COUNT_W-1:0]              count;
  logic [PUSHES-1:0][INDEX_W-1:0]  push_index;
  logic [COUNT_W-1:0]              pushed;

  function automatic logic [INDEX_W-1:0] step(input logic [INDEX_W-1:0] index, input int offset);
    int sum;
    sum = int'(index) + offset;
    return sum >= DEPTH ? INDEX_W'(sum - DEPTH) : INDEX_W'(sum);
  endfunction

  always_comb begin
    pushed = '0;
    for (int p = 0; p < PUSHES; p++) begin
      push_index[p] = step(write_index, int'(pushed));
      pushed = pushed + COUNT_W'(push[p]);
    end
  end

  assign not_empty = count != '0;
  assign head = entry[read_index];

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      write_index <= step(write_index, int'(pushed));
      if (pop) begin
        read_index <= step(read_index, 1);
      end
      count <= count + pushed - COUNT_W'(pop);
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    for (int p = 0; p < PUSHES; p++) begin
      if (push[p]) begin
        entry[push_index[p]] <= push_data[p];
      end
    end
  end

endmodule
