module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [0:255];

  // Power-up contents are random, stamps included
  initial
    for (int i = 0; i < 256; i++)
      memory[i] = {$urandom, $urandom};

  // A write returns the old word. Without ce_in the output takes a marker word instead of holding, so
  // that logic using read data outside the cycle after a read shows up as a data error.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end else begin
      rd_out <= 64'hA5C3_0F96_5A3C_F069;
    end
  end

endmodule
