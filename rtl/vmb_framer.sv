// Transmit flit choice, counts and CRC, one flit per half-rate cycle.
module vmb_framer
  import vmb_pkg::*;
(
  input  logic               clk_half,
  input  logic               link_reset_half,
  input  logic               quarter_edge,

  // SQUASH NOTICE (clk_quarter register)
  input  logic               squash_valid,
  input  logic [CYCLE_W-1:0] squash_cycle,

  // TRANSMIT QUEUE
  input  logic               head_valid,
  input  logic               head_error,
  input  logic [STAMP_W-1:0] head_stamp,
  input  logic [TAG_W-1:0]   head_tag,
  input  logic [DATA_W-1:0]  head_data,
  output logic               pop,

  // COUNTS FROM THE DEFRAMER
  input  logic [COUNT_W-1:0] freed,
  input  logic [COUNT_W-1:0] partner_freed,

  // TO THE GEARBOX
  output logic [FLIT_W-1:0]  flit,           // taken by the gearbox at the closing half edge
  output logic               started        // flits are being sent, flit 0 first
);

  logic                 emit;
  logic                 take_notice;
  logic                 notice_pending;
  logic [CYCLE_W-1:0]   notice_cycle;
  logic [COUNT_W-1:0]   sent;
  logic [COUNT_W-1:0]   outstanding;
  logic                 credit;
  logic                 send_response;
  logic [PAYLOAD_W-1:0] payload;
  logic [CRC_W-1:0]     crc;

  // SEQUENCE
  // Flit 0 of a PHY word is framed in the half period that ends in the middle of a quarter period, and flit 1
  // in the one that ends on the quarter edge. Sending starts with a flit 0 after a link reset.
  assign emit = started || !quarter_edge;

  // The notice register holds its value for a whole quarter period, so it is sampled only on the half edge
  // in the middle of that period, to take each notice once.
  assign take_notice = squash_valid && !quarter_edge;

  assign outstanding = sent - partner_freed;
  assign credit = outstanding < COUNT_W'(QUEUE_DEPTH);
  assign send_response = emit && !notice_pending && head_valid && credit;
  assign pop = send_response;

  always_ff @(posedge clk_half) begin
    if (link_reset_half) begin
      started <= 1'b0;
      notice_pending <= 1'b0;
      sent <= '0;
    end else begin
      started <= emit;
      if (take_notice) begin
        notice_pending <= 1'b1;
      end else if (emit) begin
        notice_pending <= 1'b0;
      end
      if (send_response) begin
        sent <= sent + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_half) begin
    if (take_notice) begin
      notice_cycle <= squash_cycle;
    end
  end

  // PAYLOAD
  always_comb begin
    payload = '0;
    payload[F_CREDIT_LO +: COUNT_W] = freed;
    payload[F_SEQ_LO +: COUNT_W] = sent;
    if (notice_pending) begin
      payload[F_TYPE_LO +: 4] = FLIT_SQUASH;
      payload[F_SQUASH_CYCLE_LO +: CYCLE_W] = notice_cycle;
    end else if (head_valid && credit) begin
      payload[F_TYPE_LO +: 4] = FLIT_RESPONSE;
      payload[F_SEQ_LO +: COUNT_W] = sent + 1'b1;
      payload[F_ERROR] = head_error;
      payload[F_CYCLE_LO +: STAMP_W] = head_stamp;
      payload[F_TAG_LO +: TAG_W] = head_tag;
      payload[F_DATA_LO +: DATA_W] = head_data;
    end else begin
      payload[F_TYPE_LO +: 4] = FLIT_IDLE;
    end
  end

  // CRC
  vmb_crc32 u_crc (
    .payload(payload),
    .crc    (crc)
  );

  assign flit = {crc, payload};

endmodule
