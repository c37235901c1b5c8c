// Two read signatures of the run-ahead cycle, one insertion at T1 and four lookups at T2.
module vmb_signature
  import vmb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // T1 INSERTION
  input  logic                            insert,
  input  logic [ADDR_W-1:0]               insert_address,

  // T1 LOOKUP REQUESTS, LOOKED UP IN T2
  input  logic [CHANNELS-1:0]             lookup,
  input  logic [CHANNELS-1:0][ADDR_W-1:0] lookup_address,
  output logic                            hit,

  // CLEARING AND SEED
  input  logic                            clear,
  input  logic                            seed_load,
  input  logic [SEED_W-1:0]               configured_seed
);

  logic [SIGNATURE_BITS-1:0]           signature0;
  logic [SIGNATURE_BITS-1:0]           signature1;
  logic [SEED_W-1:0]                   active_seed;
  logic [7:0]                          insert_hash0;
  logic [7:0]                          insert_hash1;
  logic [CHANNELS-1:0]                 t2_lookup;
  logic [CHANNELS-1:0][7:0]            lookup_hash0;
  logic [CHANNELS-1:0][7:0]            lookup_hash1;
  logic [CHANNELS-1:0][7:0]            t2_hash0;
  logic [CHANNELS-1:0][7:0]            t2_hash1;
  logic [CHANNELS-1:0]                 lookup_hit;

  // INSERTION
  vmb_hash u_insert_hash (
    .address(insert_address),
    .seed   (active_seed),
    .hash0  (insert_hash0),
    .hash1  (insert_hash1)
  );

  // An insertion at a clearing edge is dropped, because the read belongs to the cycle that ends there.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      signature0 <= '0;
      signature1 <= '0;
    end else if (insert) begin
      signature0[insert_hash0] <= 1'b1;
      signature1[insert_hash1] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_seed <= '0;
    end else if (seed_load) begin
      active_seed <= configured_seed;
    end
  end

  // LOOKUP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t2_lookup <= '0;
    end else begin
      t2_lookup <= lookup;
    end
  end

  // The hashes are formed in T1 with the seed of T1. The seed changes only at a clearing edge or at the end of the
  // initialization pass, and in the cycle after either the signatures are empty, so the T2 seed would give the same
  // hit.
  for (genvar k = 0; k < CHANNELS; k++) begin : g_lookup
    vmb_hash u_lookup_hash (
      .address(lookup_address[k]),
      .seed   (active_seed),
      .hash0  (lookup_hash0[k]),
      .hash1  (lookup_hash1[k])
    );

    always_ff @(posedge clk) begin
      t2_hash0[k] <= lookup_hash0[k];
      t2_hash1[k] <= lookup_hash1[k];
    end

    assign lookup_hit[k] = t2_lookup[k] && signature0[t2_hash0[k]] && signature1[t2_hash1[k]];
  end

  assign hit = |lookup_hit;

endmodule
