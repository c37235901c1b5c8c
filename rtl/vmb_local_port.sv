// Local fabric port: request register, ready from queue room, and the response output register.
module vmb_local_port
  import vmb_pkg::*;
#(
  parameter int QUEUE_ENTRIES = 8,
  parameter int RESPONSE_ENTRIES = 8
)(
  input  logic                clk,
  input  logic                rst_n,

  // PORT
  input  logic                lf_req_valid,
  output logic                lf_req_ready,
  input  logic [127:0]        lf_req_data,
  output logic                lf_rsp_valid,
  input  logic                lf_rsp_ready,
  output logic [127:0]        lf_rsp_data,

  // T0 AND T1 TOWARD THE QUEUE
  input  logic                take_enable,        // ready may be raised for the next cycle
  input  logic [STAMP_W-1:0]  runahead_stamp,
  output logic                t0_valid,           // a request was taken at the last edge
  output logic                t1_valid,
  output logic                t1_write,
  output logic [ADDR_W-1:0]   t1_addr,
  output logic [DATA_W-1:0]   t1_data,
  output logic [STAMP_W-1:0]  t1_stamp,           // the access's own stamp
  output logic [TAG_W-1:0]    t1_tag,
  input  logic [1:0]          issued,             // grants of ours at the last edge

  // RESPONSE QUEUE
  input  logic                response_waiting,
  input  logic [DATA_W-1:0]   response_data,
  input  logic [STAMP_W-1:0]  response_stamp,
  input  logic                response_write,
  input  logic [TAG_W-1:0]    response_tag,
  input  logic                response_error,
  output logic                response_pop,
  output logic [3:0]          response_above      // credit above 0, 1, 2 and 3
);

  localparam int TAKEN_W = $clog2(QUEUE_ENTRIES + 1);
  localparam int CREDIT_W = $clog2(RESPONSE_ENTRIES + 2);
  localparam int WORD_W = DATA_W + STAMP_W + TAG_W + 2;

  logic                take;
  logic [TAKEN_W-1:0]  taken;             // in T1 or the queue
  logic                t0_write;
  logic [ADDR_W-1:0]   t0_addr;
  logic [DATA_W-1:0]   t0_data;
  logic [STAMP_W-1:0]  t0_stamp;
  logic [TAG_W-1:0]    t0_tag;
  logic [TAKEN_W-1:0]  taken_next;
  logic [CREDIT_W-1:0] credit;            // free places in the queue and the output register
  logic                response_taken;
  logic                output_free;       // the output register may load at this edge
  logic                skid_valid;
  logic [WORD_W-1:0]   head_word;
  logic [WORD_W-1:0]   out_word;
  logic [WORD_W-1:0]   skid_word;
  logic [CREDIT_W-1:0] credit_next;
  logic [3:0]          credit_above;      // credit above 0, 1, 2 and 3

  // REQUEST
  // lf_req_valid reaches only t0_valid. taken counts a take one edge late, from t0_valid, and ready counts a
  // possible take at this edge, so ready may stay low one cycle longer near a full queue when no request came.
  assign take = lf_req_valid && lf_req_ready;
  assign taken_next = taken + TAKEN_W'(t0_valid) - TAKEN_W'(issued);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lf_req_ready <= 1'b0;
      t0_valid <= 1'b0;
      t1_valid <= 1'b0;
      taken <= '0;
    end else begin
      lf_req_ready <= take_enable && taken_next + TAKEN_W'(lf_req_ready) < TAKEN_W'(QUEUE_ENTRIES);
      t0_valid <= take;
      t1_valid <= t0_valid;
      taken <= taken_next;
    end
  end

  // An access carries the run-ahead stamp of the cycle in which it was taken. The fields load whenever ready is
  // high, since t0_valid qualifies them.
  always_ff @(posedge clk) begin
    if (lf_req_ready) begin
      t0_addr <= lf_req_data[LF_ADDR_LO +: ADDR_W];
      t0_write <= lf_req_data[LF_WRITE];
      t0_data <= lf_req_data[LF_DATA_LO +: DATA_W];
      t0_tag <= lf_req_data[LF_TAG_LO +: TAG_W];
      t0_stamp <= runahead_stamp;
    end
  end

  always_ff @(posedge clk) begin
    t1_addr <= t0_addr;
    t1_write <= t0_write;
    t1_data <= t0_data;
    t1_tag <= t0_tag;
    t1_stamp <= t0_stamp;
  end

  // RESPONSE
  // The output stage has two places, the output register and a skid register. The queue is popped from the stage's
  // registered occupancy alone, so lf_rsp_ready only picks the skid or the queue head for the output register and
  // clears its valid. The credit keeps its nine places: the skid is filled only while the port holds a response back.
  assign head_word = {response_error, response_tag, response_write, response_stamp, response_data};
  assign response_taken = lf_rsp_valid && lf_rsp_ready;
  assign output_free = !lf_rsp_valid || lf_rsp_ready;
  assign response_pop = response_waiting && !skid_valid;

  // A grant is counted one edge late, so those made at the last edge are held back here. The compares are
  // registered, so the arbiters see the credit one gate after a flop.
  assign credit_next = credit - CREDIT_W'(issued) + CREDIT_W'(response_taken);
  assign response_above = credit_above;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lf_rsp_valid <= 1'b0;
      skid_valid <= 1'b0;
      credit <= CREDIT_W'(RESPONSE_ENTRIES + 1);
      credit_above <= '1;
    end else begin
      if (output_free) begin
        lf_rsp_valid <= skid_valid || response_pop;
        skid_valid <= 1'b0;
      end else if (response_pop) begin
        skid_valid <= 1'b1;
      end
      credit <= credit_next;
      for (int n = 0; n < 4; n++) begin
        credit_above[n] <= credit_next > CREDIT_W'(n);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      out_word <= skid_valid ? skid_word : head_word;
    end
    if (!skid_valid) begin
      skid_word <= head_word;
    end
  end

  always_comb begin
    lf_rsp_data = '0;
    {lf_rsp_data[LF_ERROR], lf_rsp_data[LF_TAG_LO +: TAG_W], lf_rsp_data[LF_WRITE], lf_rsp_data[LF_STAMP_LO +: STAMP_W],
     lf_rsp_data[LF_DATA_LO +: DATA_W]} = out_word;
  end

endmodule
