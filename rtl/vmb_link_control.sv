// Reset retiming into the link domains, the link epoch, link_up and the half-rate view of the quarter phase.
module vmb_link_control (
  input  logic clk_core,
  input  logic clk_half,
  input  logic clk_quarter,
  input  logic core_rst_n,
  input  logic link_reset,          // synchronized to clk_core, active high
  input  logic quarter_phase,
  output logic link_reset_half,
  output logic link_reset_quarter,
  output logic core_reset_half,
  output logic quarter_edge,        // the half edge that closes this half period is also a quarter edge
  output logic epoch,               // clk_half copy
  output logic link_up
);

  logic epoch_core;

  // CORE DOMAIN
  // link_up is also the previous state of link_reset, so it marks the first cycle of each link reset.
  always_ff @(posedge clk_core) begin
    link_up <= !link_reset;
    if (!core_rst_n) begin
      epoch_core <= 1'b0;
    end else if (link_reset && link_up) begin
      epoch_core <= !epoch_core;
    end
  end

  // HALF-RATE RETIMING
  // The divided clocks rise only on core edges, so one flop retimes each signal; the path is a core period.
  always_ff @(posedge clk_half) begin
    link_reset_half <= link_reset;
    core_reset_half <= !core_rst_n;
    epoch <= epoch_core;
    quarter_edge <= !quarter_phase;
  end

  // QUARTER-RATE RETIMING
  always_ff @(posedge clk_quarter) begin
    link_reset_quarter <= link_reset;
  end

endmodule
