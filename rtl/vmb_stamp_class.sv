// Stamp class of a line's next slot, from the stamp read at T4.
module vmb_stamp_class
  import vmb_pkg::*;
#(
  localparam int STAMPS = 1 << STAMP_W
)(
  input  logic [STAMP_W-1:0] stamp,
  input  logic [STAMP_W-1:0] runahead_stamp,
  input  logic [STAMPS-1:0]  stamp_squashed,
  output logic               runahead,
  output logic               squashed,
  output logic               committed
);

  logic [15:0] stamp_low;          // stamp[3:0], one-hot
  logic [15:0] stamp_high;         // stamp[7:4], one-hot
  logic [15:0] group_squashed;     // the bit of stamp[3:0] in each group of 16 stamps

  for (genvar i = 0; i < 16; i++) begin : g_decode
    assign stamp_low[i] = stamp[3:0] == 4'(i);
    assign stamp_high[i] = stamp[7:4] == 4'(i);
    assign group_squashed[i] = |(stamp_squashed[16 * i +: 16] & stamp_low);
  end

  assign runahead = stamp == runahead_stamp;
  assign squashed = !runahead && |(group_squashed & stamp_high);
  assign committed = !runahead && !squashed;

endmodule
