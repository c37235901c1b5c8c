module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  // Contents and read port start unknown, as in silicon, so that only the reset and the initialization pass can
  // make them known.
  logic [63:0] memory [0:255];

  // An enabled access with an unknown write enable or address spoils the whole array. Without ce_in the output
  // goes unknown, so that read data used outside the cycle after its read shows up as X.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (^{we_in, addr_in} === 1'bx) begin
        for (int row = 0; row < 256; row++)
          memory[row] <= 'x;
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= (^addr_in === 1'bx) ? 'x : memory[addr_in];
    end else if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else begin
      for (int row = 0; row < 256; row++)
        memory[row] <= 'x;
      rd_out <= 'x;
    end
  end

endmodule
