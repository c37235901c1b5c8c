// Request register towards the top, one access per half-rate cycle.
module vmb_request_port
  import vmb_pkg::*;
#(
  parameter int WIDTH = 1 + ADDR_W + CYCLE_W + TAG_W + DATA_W
) (
  input  logic               clk_half,
  input  logic               link_reset_half,

  // FROM THE QUEUE AND THE DEFRAMER
  input  logic               head_valid,
  input  logic [WIDTH-1:0]   head_entry,
  input  logic               incoming_valid,
  input  logic [WIDTH-1:0]   incoming_entry,
  output logic               pop,
  output logic               bypass,
  output logic               taken,

  // TO THE TOP
  output logic               req_valid,
  input  logic               req_ready,
  output logic               req_write,
  output logic [ADDR_W-1:0]  req_addr,
  output logic [DATA_W-1:0]  req_data,
  output logic [CYCLE_W-1:0] req_cycle,
  output logic [TAG_W-1:0]   req_tag
);

  logic load;

  // req_ready comes straight from the top's register and only selects the load of this register, to keep
  // the port path short.
  assign load = !req_valid || req_ready;
  assign pop = load && head_valid;
  assign bypass = load && !head_valid && incoming_valid;
  assign taken = req_valid && req_ready;

  always_ff @(posedge clk_half) begin
    if (link_reset_half) begin
      req_valid <= 1'b0;
    end else if (load) begin
      req_valid <= head_valid || incoming_valid;
    end
  end

  always_ff @(posedge clk_half) begin
    if (load) begin
      {req_write, req_addr, req_cycle, req_tag, req_data} <= head_valid ? head_entry : incoming_entry;
    end
  end

endmodule
