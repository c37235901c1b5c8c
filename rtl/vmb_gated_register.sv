// Data register behind its own clock gates, split so that each gate drives one leaf cluster of flops.
module vmb_gated_register
  import vmb_pkg::*;
#(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             test_enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int SLICES = (WIDTH + GATE_FLOPS - 1) / GATE_FLOPS;

  // The register holds no reset and no recirculating mux: it loads d at every edge that its gate passes.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int LOW = s * WIDTH / SLICES;
    localparam int HIGH = (s + 1) * WIDTH / SLICES - 1;

    logic              gated_clk;
    logic [HIGH-LOW:0] held;

    vmb_clock_gate u_gate (
      .clk        (clk),
      .enable     (enable),
      .test_enable(test_enable),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      held <= d[HIGH:LOW];
    end

    assign q[HIGH:LOW] = held;
  end

endmodule
