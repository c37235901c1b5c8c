// A word select whose select arrives late: one two-way select a bit, mapped on its own so that the select enters the
// last gate of each bit.
module vmb_word_select #(
  parameter int WIDTH = 1
)(
  input  logic             select,
  input  logic [WIDTH-1:0] one,
  input  logic [WIDTH-1:0] zero,
  output logic [WIDTH-1:0] y
);

  assign y = select ? one : zero;

endmodule
