// Eight banks' responses to the five destinations' response queues, the local one through two ports.
module vmb_response_crossbar
  import vmb_pkg::*;
#(
  parameter int RESPONSE_W = 75,
  localparam int PORTS = CHANNELS + 2
)(
  input  logic [BANKS-1:0]                    bank_valid,
  input  logic [BANKS-1:0][PORTS-1:0]       bank_destination,
  input  logic [BANKS-1:0][RESPONSE_W-1:0]    bank_response,
  output logic [PORTS-1:0]                  push,
  output logic [PORTS-1:0][RESPONSE_W-1:0]  push_response
);

  logic [PORTS-1:0][BANKS-1:0] from_bank;

  // Each issue port is granted at most once a cycle and every bank has the same latency, so each port
  // receives at most one response a cycle.
  for (genvar d = 0; d < PORTS; d++) begin : g_port
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign from_bank[d][b] = bank_valid[b] && bank_destination[b][d];
    end

    assign push[d] = |from_bank[d];

    always_comb begin
      push_response[d] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (from_bank[d][b]) begin
          push_response[d] = push_response[d] | bank_response[b];
        end
      end
    end
  end

endmodule
