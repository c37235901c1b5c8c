// SRAM macro model for the bank pair proof, with free read data that the harness makes equal in both versions.
module fakeram_256x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  always @(posedge clk) begin
    rd_out <= $anyseq;
  end

endmodule
