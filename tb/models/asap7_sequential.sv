// Models of the kit's sequential cells, whose own UDP tables Verilator cannot read.

// SCAN FLOPS
module SDFHx1_ASAP7_75t_R (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK);
  always_ff @(posedge CLK) QN <= !(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK);
  always_ff @(posedge CLK) QN <= !(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK);
  always_ff @(posedge CLK) QN <= !(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK);
  always_ff @(posedge CLK) QN <= !(SE ? SI : D);
endmodule

// PLAIN FLOPS
module DFFHQNx1_ASAP7_75t_R (output logic QN, input logic D, input logic CLK);
  always_ff @(posedge CLK) QN <= !D;
endmodule

module DFFHQNx2_ASAP7_75t_R (output logic QN, input logic D, input logic CLK);
  always_ff @(posedge CLK) QN <= !D;
endmodule

module DFFHQNx3_ASAP7_75t_R (output logic QN, input logic D, input logic CLK);
  always_ff @(posedge CLK) QN <= !D;
endmodule

// CLOCK GATES
// The latch is transparent while CLK is low, as in vmb_clock_gate.
`define VMB_ICG_MODEL(name) \
module name (output logic GCLK, input logic ENA, input logic SE, input logic CLK); \
  logic enable_latched; \
  always_latch if (!CLK) enable_latched = ENA | SE; \
  assign GCLK = CLK & enable_latched; \
endmodule

`VMB_ICG_MODEL(ICGx1_ASAP7_75t_R)
`VMB_ICG_MODEL(ICGx2_ASAP7_75t_R)
`VMB_ICG_MODEL(ICGx3_ASAP7_75t_R)
`VMB_ICG_MODEL(ICGx4_ASAP7_75t_R)
`VMB_ICG_MODEL(ICGx5_ASAP7_75t_R)
`VMB_ICG_MODEL(ICGx2p67DC_ASAP7_75t_R)
`VMB_ICG_MODEL(ICGx4DC_ASAP7_75t_R)
`VMB_ICG_MODEL(ICGx5p33DC_ASAP7_75t_R)
`VMB_ICG_MODEL(ICGx6p67DC_ASAP7_75t_R)
`VMB_ICG_MODEL(ICGx8DC_ASAP7_75t_R)
