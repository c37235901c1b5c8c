// Receive flit check and decode, with the received, freed and partner's freed counts.
module vmb_deframer
  import vmb_pkg::*;
(
  input  logic               clk_half,
  input  logic               link_reset_half,
  input  logic [FLIT_W-1:0]  flit,
  input  logic               flit_valid,
  input  logic               entry_taken,       // the top took an access
  input  logic               entry_dropped,     // an access found the queue full

  // ACCESS
  output logic               access_valid,
  output logic               access_write,
  output logic [ADDR_W-1:0]  access_addr,
  output logic [CYCLE_W-1:0] access_cycle,
  output logic [TAG_W-1:0]   access_tag,
  output logic [DATA_W-1:0]  access_data,

  // CONFIGURATION
  output logic               config_valid,
  output logic [BANKS-1:0]   config_bank_enable,
  output logic [SEED_W-1:0]  config_hash_seed,

  // COUNTS
  output logic [COUNT_W-1:0] freed,
  output logic [COUNT_W-1:0] partner_freed
);

  logic [CRC_W-1:0]   expected_crc;
  logic               good;
  logic [3:0]         flit_type;
  logic [COUNT_W-1:0] flit_sent;
  logic [COUNT_W-1:0] received;
  logic [COUNT_W-1:0] sent_step;
  logic               queued;
  logic               duplicate;
  logic [COUNT_W-1:0] missing;
  logic [COUNT_W-1:0] freed_at_once;

  // CHECK
  vmb_crc32 u_crc (
    .payload(flit[PAYLOAD_W-1:0]),
    .crc    (expected_crc)
  );

  assign good = flit_valid && expected_crc == flit[FLIT_W-1:PAYLOAD_W];

  // DECODE
  assign flit_type = flit[F_TYPE_LO +: 4];
  assign flit_sent = flit[F_SEQ_LO +: COUNT_W];
  assign queued = flit_type == FLIT_READ || flit_type == FLIT_WRITE || flit_type == FLIT_RESPONSE;

  assign access_write = flit_type == FLIT_WRITE;
  assign access_addr = flit[F_ADDR_LO +: ADDR_W];
  assign access_cycle = flit[F_CYCLE_LO +: CYCLE_W];
  assign access_tag = flit[F_TAG_LO +: TAG_W];
  assign access_data = flit[F_DATA_LO +: DATA_W];
  assign config_bank_enable = flit[F_BANK_ENABLE_LO +: BANKS];
  assign config_hash_seed = flit[F_SEED_LO +: SEED_W];

  // LOST FLITS
  // A queued flit whose sent count is no step ahead of ours was seen before, so it is dropped without
  // counts. A response never takes an entry here, so it is freed at once with the flits that were lost.
  assign sent_step = flit_sent - received;
  assign duplicate = queued && sent_step == '0;
  assign missing = queued ? sent_step - 1'b1 : sent_step;
  always_comb begin
    freed_at_once = '0;
    if (good && !duplicate) begin
      freed_at_once = missing + COUNT_W'(flit_type == FLIT_RESPONSE);
    end
  end

  assign access_valid = good && !duplicate && (flit_type == FLIT_READ || flit_type == FLIT_WRITE);
  assign config_valid = good && flit_type == FLIT_CONFIG;

  // COUNTS
  always_ff @(posedge clk_half) begin
    if (link_reset_half) begin
      received <= '0;
      freed <= '0;
      partner_freed <= '0;
    end else begin
      if (good) begin
        received <= flit_sent;
        partner_freed <= flit[F_CREDIT_LO +: COUNT_W];
      end
      freed <= freed + freed_at_once + COUNT_W'(entry_taken) + COUNT_W'(entry_dropped);
    end
  end

endmodule
