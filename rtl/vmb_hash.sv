// Two seeded signature indexes of a line address.
module vmb_hash
  import vmb_pkg::*;
(
  input  logic [ADDR_W-1:0] address,
  input  logic [SEED_W-1:0] seed,
  output logic [7:0]        hash0,
  output logic [7:0]        hash1
);

  assign hash0 = address[7:0] ^ {address[10:8], address[10:6]} ^ seed[7:0];
  assign hash1 = {address[4:0], address[10:8]} ^ {address[7:5], 5'b0} ^ seed[15:8];

endmodule
