// Per-bank arbitration of five sources and the scrubber, and the crossing of granted requests to the banks.
module vmb_request_crossbar
  import vmb_pkg::*;
#(
  parameter int ACCESS_W = 80,
  localparam int SOURCES = CHANNELS + 1,
  localparam int PORTS = CHANNELS + 2,      // the local source issues through two ports
  parameter logic [PORTS*ACCESS_W-1:0] PORT_FIELDS = '1  // fields that each port can carry, port 0 lowest
)(
  input  logic                                clk,
  input  logic                                rst_n,

  // T2 OFFER REGISTERS
  input  logic [SOURCES-1:0][BANKS-1:0]       request,
  input  logic [SOURCES-1:0][BANKS-1:0]       request_long,
  input  logic [CHANNELS-1:0][1:0]           channel_above,    // response credit above 0 and 1
  input  logic [3:0]                          local_above,      // local response credit above 0 to 3
  input  logic [BANKS-1:0]                    scrub_slot,       // the bank grants its scrubber
  input  logic [BANKS-1:0]                    scrub_next,       // the bank's scrubber is granted at the next edge
  output logic [PORTS-1:0][BANKS-1:0]         accept,

  // T3 CROSSING
  input  logic [PORTS-1:0][ACCESS_W-1:0]      issue_payload,
  output logic [BANKS-1:0][PORTS-1:0]         bank_port,        // one-hot
  output logic [BANKS-1:0][ACCESS_W-1:0]      bank_payload
);

  localparam int LOCAL = CHANNELS;
  localparam int CHANNEL_W = $clog2(CHANNELS);
  localparam int BANK_INDEX_W = $clog2(BANKS);

  logic [BANKS-1:0][CHANNEL_W-1:0]      bank_pointer;
  logic [SOURCES-1:0][BANK_INDEX_W-1:0] source_pointer;
  logic [BANKS-1:0]                     channel_turn;     // a channel lost this bank to the local source
  logic [BANKS-1:0]                     long_slot_q;      // a write or scrub step was granted at the last edge
  logic [SOURCES-1:0]                   source_enable;
  logic [BANKS-1:0][CHANNELS-1:0]       channel_offer;
  logic [BANKS-1:0]                     local_offer;
  logic [BANKS-1:0]                     local_wins;
  logic [BANKS-1:0]                     local_first;
  logic [BANKS-1:0]                     local_second;
  logic [BANKS-1:0]                     local_taken;
  logic [BANKS-1:0]                     local_last;       // the later of the local source's grants
  logic [BANKS-1:0][CHANNELS-1:0]       grant_channel;
  logic [CHANNELS-1:0][BANKS-1:0]       granted;
  logic [BANKS-1:0][PORTS-1:0]          accepted;
  logic [BANKS-1:0]                     accepted_channel;
  logic [BANKS-1:0][CHANNELS-1:0]       channel_long;
  logic [BANKS-1:0]                     long_slot;
  logic [BANKS-1:0]                     local_channel_lost;
  logic [SOURCES-1:0][BANKS-1:0]        notice;           // granted at the last edge
  logic [SOURCES-1:0][BANKS-1:0]        offer;

  // Round robin: the first request at or after the pointer, wrapping round. Each request is masked by the requests
  // ahead of it in the pointer's order, so the pick is a flat AND-OR rather than a priority chain.
  function automatic logic ahead(input int j, input int b, input int pointer);
    if (j < b) begin
      return pointer <= j || pointer > b;
    end else begin
      return pointer <= j && pointer > b;
    end
  endfunction

  function automatic logic [CHANNELS-1:0] pick_channel(input logic [CHANNELS-1:0] requests,
                                                       input logic [CHANNEL_W-1:0] pointer);
    logic [CHANNELS-1:0] result;
    for (int b = 0; b < CHANNELS; b++) begin
      result[b] = requests[b];
      for (int j = 0; j < CHANNELS; j++) begin
        if (j != b && requests[j] && ahead(j, b, int'(pointer))) begin
          result[b] = 1'b0;
        end
      end
    end
    return result;
  endfunction

  function automatic logic [BANKS-1:0] pick_bank(input logic [BANKS-1:0] requests,
                                                 input logic [BANK_INDEX_W-1:0] pointer);
    logic [BANKS-1:0] result;
    for (int b = 0; b < BANKS; b++) begin
      result[b] = requests[b];
      for (int j = 0; j < BANKS; j++) begin
        if (j != b && requests[j] && ahead(j, b, int'(pointer))) begin
          result[b] = 1'b0;
        end
      end
    end
    return result;
  endfunction

  // The second request in the pointer's order: exactly one request is ahead of it.
  function automatic logic [BANKS-1:0] pick_second(input logic [BANKS-1:0] requests,
                                                   input logic [BANK_INDEX_W-1:0] pointer);
    logic [BANKS-1:0] result;
    logic [BANKS-1:0] earlier;
    logic             two;
    for (int b = 0; b < BANKS; b++) begin
      for (int j = 0; j < BANKS; j++) begin
        earlier[j] = j != b && requests[j] && ahead(j, b, int'(pointer));
      end
      two = 1'b0;
      for (int j = 0; j < BANKS; j++) begin
        for (int m = j + 1; m < BANKS; m++) begin
          two = two | (earlier[j] & earlier[m]);
        end
      end
      result[b] = requests[b] && |earlier && !two;
    end
    return result;
  endfunction

  // The pointer moves past the granted one.
  function automatic logic [CHANNEL_W-1:0] next_channel(input logic [CHANNELS-1:0] grant);
    logic [CHANNEL_W-1:0] result;
    result = '0;
    for (int n = 0; n < CHANNELS; n++) begin
      if (grant[n]) begin
        result = CHANNEL_W'(n + 1);
      end
    end
    return result;
  endfunction

  function automatic logic [BANK_INDEX_W-1:0] next_bank(input logic [BANKS-1:0] grant);
    logic [BANK_INDEX_W-1:0] result;
    result = '0;
    for (int n = 0; n < BANKS; n++) begin
      if (grant[n]) begin
        result = BANK_INDEX_W'(n + 1);
      end
    end
    return result;
  endfunction

  // RESPONSE CREDIT
  // The credits count a grant one edge late. The grants of the last edge are kept in registers here rather than
  // taken from the queues, so the credit is one mux after a local flop.
  logic [CHANNELS-1:0] channel_credit;
  logic [CHANNELS-1:0] channel_issued;
  logic [1:0]          port_issued;
  logic [1:0]          local_issued;
  logic                local_credit;
  logic                local_credit_two;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_issued <= '0;
      port_issued <= '0;
    end else begin
      for (int k = 0; k < CHANNELS; k++) begin
        channel_issued[k] <= |accept[k];
      end
      port_issued <= {|local_second, |local_first};
    end
  end

  for (genvar k = 0; k < CHANNELS; k++) begin : g_credit
    assign channel_credit[k] = channel_above[k][channel_issued[k]];
  end

  assign local_issued = 2'(port_issued[0]) + 2'(port_issued[1]);
  assign local_credit = local_above[local_issued];
  assign local_credit_two = local_above[local_issued + 2'd1];
  assign source_enable = {local_credit, channel_credit};

  // GRANT NOTICE
  // A queue frees its granted entry one edge after the grant, so the entry's offer is masked here in its issue slot.
  for (genvar b = 0; b < BANKS; b++) begin : g_notice
    for (genvar k = 0; k < CHANNELS; k++) begin : g_channel
      assign notice[k][b] = bank_port[b][k];
    end

    assign notice[LOCAL][b] = bank_port[b][LOCAL] || bank_port[b][LOCAL + 1];
  end

  assign offer = request & ~notice;

  // BANK AVAILABILITY
  // A write or scrub step writes its SRAMs at the end of its T4, the edge at which the next slot's read would be
  // captured, so that slot stays empty. A write may not take the slot before the scrubber's either.
  for (genvar b = 0; b < BANKS; b++) begin : g_offer
    for (genvar k = 0; k < CHANNELS; k++) begin : g_channel
      assign channel_offer[b][k] = offer[k][b] && source_enable[k] && !(scrub_next[b] && request_long[k][b])
                                   && !long_slot_q[b] && !scrub_slot[b];
    end

    assign local_offer[b] = offer[LOCAL][b] && source_enable[LOCAL] && !(scrub_next[b] && request_long[LOCAL][b])
                            && !long_slot_q[b] && !scrub_slot[b];
    assign local_wins[b] = local_offer[b] && !(|channel_offer[b] && channel_turn[b]);
  end

  // LOCAL PICK
  // The local source must issue in every cycle, and the scrubber's slots leave it none in two cycles of sixteen,
  // so it takes up to two banks a cycle. It yields a contested bank once after a channel has lost there.
  assign local_first = pick_bank(local_wins, source_pointer[LOCAL]);
  assign local_second = local_credit_two ? pick_second(local_wins, source_pointer[LOCAL]) : '0;
  assign local_taken = local_first | local_second;
  assign local_last = |local_second ? local_second : local_first;

  // CHANNEL GRANT AND ACCEPT
  for (genvar b = 0; b < BANKS; b++) begin : g_grant
    assign grant_channel[b] = local_taken[b] ? '0 : pick_channel(channel_offer[b], bank_pointer[b]);

    for (genvar k = 0; k < CHANNELS; k++) begin : g_channel
      assign granted[k][b] = grant_channel[b][k];
      assign accepted[b][k] = accept[k][b];
      assign channel_long[b][k] = accept[k][b] && request_long[k][b];
    end

    assign accepted[b][LOCAL] = local_first[b];
    assign accepted[b][LOCAL + 1] = local_second[b];
    assign accepted_channel[b] = |accepted[b][CHANNELS-1:0];
    assign long_slot[b] = scrub_slot[b] || (local_taken[b] && request_long[LOCAL][b]) || |channel_long[b];
  end

  for (genvar k = 0; k < CHANNELS; k++) begin : g_accept
    assign accept[k] = pick_bank(granted[k], source_pointer[k]);
  end

  assign accept[LOCAL] = local_first;
  assign accept[LOCAL + 1] = local_second;

  // POINTERS AND SLOT HISTORY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      long_slot_q <= '0;
      channel_turn <= '0;
    end else begin
      long_slot_q <= long_slot;
      channel_turn <= (channel_turn & ~accepted_channel) | (local_taken & local_channel_lost);
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_pointer
    assign local_channel_lost[b] = |channel_offer[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_pointer[b] <= '0;
      end else if (accepted_channel[b]) begin
        bank_pointer[b] <= next_channel(accepted[b][CHANNELS-1:0]);
      end
    end
  end

  for (genvar k = 0; k < CHANNELS; k++) begin : g_source_pointer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        source_pointer[k] <= '0;
      end else if (|accept[k]) begin
        source_pointer[k] <= next_bank(accept[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_pointer[LOCAL] <= '0;
    end else if (|local_last) begin
      source_pointer[LOCAL] <= next_bank(local_last);
    end
  end

  // T3 CROSSING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_port <= '0;
    end else begin
      bank_port <= accepted;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_payload
    always_comb begin
      bank_payload[b] = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (bank_port[b][p]) begin
          bank_payload[b] = bank_payload[b] | (issue_payload[p] & PORT_FIELDS[p * ACCESS_W +: ACCESS_W]);
        end
      end
    end
  end

endmodule
