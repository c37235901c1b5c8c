// Signature indexes of a line address, the first one seeded.
module vmb_hash
  import vmb_pkg::*;
(
  input  logic [ADDR_W-1:0] address,
  input  logic [SEED_W-1:0] seed,
  output logic [7:0]        hash0,
  output logic [7:0]        hash1
);

  logic [7:0] seed_mix;

  // The high address bits choose which seed bytes go into hash0, so the seed moves lines between its bits.
  assign seed_mix = (address[8] ? seed[7:0] : 8'd0) ^ (address[9] ? seed[15:8] : 8'd0)
                    ^ (address[10] ? {seed[3:0], seed[15:12]} : 8'd0);

  assign hash0 = address[7:0] ^ {address[10:8], address[10:6]} ^ seed_mix;
  assign hash1 = {address[4:0], address[10:8]} ^ {address[7:5], 5'b0};

endmodule
