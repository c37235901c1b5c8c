// Stamp class of a line's next slot, from the stamp read at T4, and the selects that it decides.
module vmb_stamp_class
  import vmb_pkg::*;
#(
  localparam int STAMPS = 1 << STAMP_W
)(
  input  logic [STAMP_W-1:0] stamp,
  input  logic [STAMP_W-1:0] runahead_stamp,
  input  logic [STAMPS-1:0]  stamp_squashed,
  input  logic               scrub,               // a scrubber step is in T4
  input  logic               write,               // a live local write or a remote write is in T4
  output logic               runahead,
  output logic               committed,
  output logic               take_current,        // the write moves the old next entry into the current slot
  output logic               current_takes_next,  // the current slot's new word is the next word
  output logic               next_takes_next      // the next slot's new word is the next word
);

  logic [15:0] stamp_low;          // stamp[3:0], one-hot
  logic [15:0] stamp_high;         // stamp[7:4], one-hot
  logic [15:0] group_squashed;     // the bit of stamp[3:0] in each group of 16 stamps
  logic        squashed;

  for (genvar i = 0; i < 16; i++) begin : g_decode
    assign stamp_low[i] = stamp[3:0] == 4'(i);
    assign stamp_high[i] = stamp[7:4] == 4'(i);
    assign group_squashed[i] = |(stamp_squashed[16 * i +: 16] & stamp_low);
  end

  assign runahead = stamp == runahead_stamp;
  assign squashed = !runahead && |(group_squashed & stamp_high);
  assign committed = !runahead && !squashed;

  // SELECTS
  // They are formed here rather than in the bank pair, so that synthesis puts the late lookup in their last gate. Formed
  // behind the class, they took two more gates on the T4 paths into the SRAMs' write data (run record 24).
  assign take_current = write && committed;
  assign current_takes_next = scrub ? committed : write && !runahead;
  assign next_takes_next = scrub && committed;

endmodule
