// Response register from the top and the transmit queue behind it.
module vmb_tx_queue
  import vmb_pkg::*;
(
  input  logic               clk_half,
  input  logic               link_reset_half,
  input  logic               epoch,
  input  logic               scan_en,

  // FROM THE TOP
  input  logic               rsp_valid,
  output logic               rsp_ready,
  input  logic [DATA_W-1:0]  rsp_data,
  input  logic [STAMP_W-1:0] rsp_stamp,
  input  logic [TAG_W-1:0]   rsp_tag,
  input  logic               rsp_epoch,
  input  logic               rsp_error,

  // TO THE FRAMER
  input  logic               pop,
  output logic               head_valid,
  output logic               head_error,
  output logic [STAMP_W-1:0] head_stamp,
  output logic [TAG_W-1:0]   head_tag,
  output logic [DATA_W-1:0]  head_data
);

  localparam int WIDTH = 1 + STAMP_W + TAG_W + DATA_W;
  localparam int POINTER_W = $clog2(QUEUE_DEPTH);
  localparam int FILL_W = $clog2(QUEUE_DEPTH + 2);

  logic                 response_valid;
  logic                 response_error;
  logic [STAMP_W-1:0]   response_stamp;
  logic [TAG_W-1:0]     response_tag;
  logic [DATA_W-1:0]    response_data;
  logic                 response_epoch;
  logic                 push;
  logic                 write;
  logic                 not_full;
  logic [WIDTH-1:0]     response;
  logic [WIDTH-1:0]     entries [QUEUE_DEPTH];
  logic [WIDTH-1:0]     head;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] read_pointer_next;
  logic [FILL_W-1:0]    fill;
  logic [FILL_W-1:0]    fill_next;
  logic [FILL_W-1:0]    committed;

  // INPUT REGISTER
  always_ff @(posedge clk_half) begin
    if (link_reset_half) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= rsp_valid;
    end
    response_error <= rsp_error;
    response_stamp <= rsp_stamp;
    response_tag <= rsp_tag;
    response_data <= rsp_data;
    response_epoch <= rsp_epoch;
  end

  // Responses of an earlier link epoch belong to accesses from before the last link reset.
  assign push = response_valid && response_epoch == epoch;

  // STORAGE
  // An entry's gate opens only while the queue is not full, so a push that the top sends without room can never
  // load the head entry.
  assign response = {response_error, response_stamp, response_tag, response_data};
  assign write = push && not_full;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    vmb_gated_register #(
      .WIDTH(WIDTH)
    ) u_entry (
      .clk        (clk_half),
      .enable     (write && write_pointer == POINTER_W'(i)),
      .test_enable(scan_en),
      .d          (response),
      .q          (entries[i])
    );
  end

  // HEAD
  // The framer's flit goes to the quarter-rate PHY register, so the head fields come from this ungated register
  // alone. It reads ahead at every edge the entry that read_pointer will name, or the response written into it.
  always_ff @(posedge clk_half) begin
    head <= (write && write_pointer == read_pointer_next) ? response : entries[read_pointer_next];
  end

  assign head_valid = fill != '0;
  assign {head_error, head_stamp, head_tag, head_data} = head;

  // POINTERS AND ROOM
  // rsp_ready is set only if a response can still be stored after the one that may arrive at this edge for
  // the present rsp_ready. The input register is sampled a half period later, so the count takes rsp_ready
  // as the worst case instead of rsp_valid, and no port input feeds this logic.
  assign fill_next = fill + FILL_W'(push) - FILL_W'(pop);
  assign committed = fill_next + FILL_W'(rsp_ready);

  always_comb begin
    read_pointer_next = read_pointer;
    if (link_reset_half) begin
      read_pointer_next = '0;
    end else if (pop) begin
      read_pointer_next = read_pointer == POINTER_W'(QUEUE_DEPTH - 1) ? '0 : read_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk_half) begin
    if (link_reset_half) begin
      write_pointer <= '0;
      fill <= '0;
      not_full <= 1'b1;
      rsp_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER_W'(QUEUE_DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      fill <= fill_next;
      not_full <= fill_next != FILL_W'(QUEUE_DEPTH);
      rsp_ready <= committed < FILL_W'(QUEUE_DEPTH);
    end
    read_pointer <= read_pointer_next;
  end

endmodule
