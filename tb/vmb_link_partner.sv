module vmb_link_partner
  import vmb_pkg::*;
  import vmb_flit_pkg::*;
  import vmb_stimulus_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic             lane_rst_n,
  input  logic             phy_clk,
  output logic [PHY_W-1:0] phy_rx_data,
  output logic             phy_rx_valid,
  input  logic [PHY_W-1:0] phy_tx_data,
  input  logic             phy_tx_valid
);

  // LINK COUNTS
  logic [3:0] sent;
  logic [3:0] freed;
  logic [3:0] received;
  logic [3:0] partner_freed;
  int         occupancy;
  int         expected_lost;
  logic       up;

  logic       tag_busy[256];
  int         tag_next;
  longint     sent_cycle[256];

  function automatic int free_tag();
    for (int i = 0; i < 256; i++) begin
      int t;
      t = (tag_next + i) % 256;
      if (!tag_busy[t])
        return t;
    end
    return -1;
  endfunction

  function automatic logic corrupt_this();
    if (lane_corrupt_next[LANE] > 0) begin
      lane_corrupt_next[LANE]--;
      return 1;
    end
    return lane_corrupt_permille[LANE] > 0 && $urandom_range(999) < lane_corrupt_permille[LANE];
  endfunction

  // TRANSMIT ONE FLIT
  function automatic flit_t next_flit();
    payload_t payload;
    flit_t flit;
    logic corrupt;
    logic have_request;
    logic repeat_flit;
    logic uncredited;
    int tag;

    have_request = lane_requests[LANE].size() > 0 || lane_traffic[LANE] != 0;
    corrupt = corrupt_this();
    tag = free_tag();
    repeat_flit = lane_repeat_next[LANE] > 0 && have_request;
    uncredited = lane_uncredited_next[LANE] > 0 && have_request;
    if (lane_response_next[LANE] > 0 && ((sent - partner_freed) & 4'hF) < QUEUE_DEPTH) begin
      // The block never takes a response, so it must free it at once with its counts.
      payload = header(FLIT_RESPONSE, 4'd0, 4'd0);
      payload[F_CYCLE_LO +: STAMP_W] = 8'($urandom);
      payload[F_TAG_LO +: TAG_W] = 8'($urandom);
      payload[F_DATA_LO +: DATA_W] = {$urandom, $urandom};
      if (corrupt) begin
        lane_corrupted[LANE]++;
      end else begin
        sent = sent + 1;
        lane_response_next[LANE]--;
      end
    end else if (have_request && (((sent - partner_freed) & 4'hF) < QUEUE_DEPTH || uncredited) && tag >= 0) begin
      request_t r;
      logic [CYCLE_W-1:0] emulated;
      int board_mode;
      tag_next = (tag + 1) % 256;
      if (lane_requests[LANE].size() > 0) begin
        r = lane_requests[LANE].pop_front();
      end else begin
        r.addr = random_addr(lane_row_base[LANE], lane_row_step[LANE], lane_row_count[LANE], lane_bank_mask[LANE]);
        r.write = lane_write_mode[LANE] != WRITE_NONE && $urandom_range(99) < lane_write_percent[LANE];
        r.data = {$urandom, $urandom};
        r.mode = lane_write_mode[LANE];
      end
      case (r.mode)
        WRITE_NEXT: begin
          emulated = next_cycle_target;
          board_mode = (emulated == vmb_scoreboard_pkg::committed_cycle) ? 0 : 1;
        end
        WRITE_MAYBE_LATE: begin
          emulated = vmb_scoreboard_pkg::committed_cycle;
          board_mode = 2;
        end
        default: begin
          emulated = vmb_scoreboard_pkg::committed_cycle;
          board_mode = 0;
        end
      endcase
      if (!r.write)
        emulated = 8'($urandom);
      if (!repeat_flit)
        sent = sent + 1;
      payload = access_payload(r.write, r.addr, emulated, 8'(tag), r.data);
      tag_busy[tag] = 1;
      sent_cycle[tag] = vmb_scoreboard_pkg::cycle;
      lane_last_sent_cycle[LANE] = vmb_scoreboard_pkg::cycle;
      if (corrupt) begin
        lane_corrupted[LANE]++;
      end else if (repeat_flit) begin
        // A repeat only carries counts, and its tag stays busy so that a response to it shows as unexpected.
        lane_repeat_next[LANE]--;
      end else if (uncredited) begin
        lane_uncredited_next[LANE]--;
      end else begin
        lane_accesses_sent[LANE]++;
        vmb_scoreboard_pkg::remote_send(LANE, r.write, r.addr, r.data, emulated, 8'(tag),
                                        up ? board_mode : 3);
      end
    end else if (lane_config_pending[LANE]) begin
      payload = config_payload(lane_config_enables[LANE], lane_config_seed[LANE]);
      if (corrupt) begin
        lane_corrupted[LANE]++;
      end else begin
        lane_config_pending[LANE] = 0;
        vmb_scoreboard_pkg::configure(lane_config_enables[LANE], lane_config_seed[LANE]);
      end
    end else begin
      if (have_request)
        lane_credit_stalls[LANE]++;
      payload = header(FLIT_IDLE, 4'd0, 4'd0);
      if (corrupt)
        lane_corrupted[LANE]++;
    end
    payload[F_SEQ_LO +: 4] = sent;
    payload[F_CREDIT_LO +: 4] = freed;
    flit = seal(payload);
    if (corrupt) begin
      int bit_number;
      bit_number = $urandom_range(FLIT_W - 1);
      flit[bit_number] = ~flit[bit_number];
    end
    return flit;
  endfunction

  // A word that the block must not take: two reads under the next sent counts, with a good CRC. Nothing of it is
  // kept, so a block that takes it answers a tag that is not busy and then drops the next real access as a repeat.
  function automatic logic [PHY_W-1:0] invalid_word();
    logic [PHY_W-1:0] word;
    for (int f = 0; f < 2; f++) begin
      payload_t payload;
      payload = access_payload(0, random_addr(lane_row_base[LANE], lane_row_step[LANE], lane_row_count[LANE],
                                              lane_bank_mask[LANE]), 8'($urandom), 8'($urandom), '0);
      payload[F_SEQ_LO +: 4] = sent + 4'(f + 1);
      payload[F_CREDIT_LO +: 4] = freed;
      word[FLIT_W * f +: FLIT_W] = seal(payload);
    end
    return word;
  endfunction

  // RECEIVE ONE FLIT
  function automatic void take_flit(flit_t flit);
    logic [3:0] kind;
    logic [3:0] lost;
    payload_t unused;
    logic drop;

    kind = flit_type(flit);
    drop = lane_drop_next[LANE] > 0 ||
           (lane_drop_permille[LANE] > 0 && $urandom_range(999) < lane_drop_permille[LANE]);
    if (lane_drop_next[LANE] > 0)
      lane_drop_next[LANE]--;
    if (drop) begin
      // Taken as a flit with a bad CRC: a lost response is never answered.
      lane_dropped[LANE]++;
      if (kind == FLIT_RESPONSE) begin
        expected_lost++;
        vmb_scoreboard_pkg::remote_lost(LANE, flit[F_TAG_LO +: TAG_W]);
        tag_busy[flit[F_TAG_LO +: TAG_W]] = 0;
      end else if (kind == FLIT_SQUASH) begin
        vmb_scoreboard_pkg::squash_notice(LANE, flit[F_SQUASH_CYCLE_LO +: CYCLE_W]);
      end
      return;
    end

    if (!crc_good(flit)) begin
      vmb_scoreboard_pkg::fail($sformatf("lane %0d flit %032h has a bad CRC", LANE, flit));
      return;
    end
    if (kind != FLIT_IDLE && kind != FLIT_RESPONSE && kind != FLIT_SQUASH) begin
      vmb_scoreboard_pkg::fail($sformatf("lane %0d flit %032h has type %0d", LANE, flit, kind));
      return;
    end
    unused = flit[PAYLOAD_W-1:0] & ~used_bits(kind);
    if (unused != 0)
      vmb_scoreboard_pkg::fail($sformatf("lane %0d flit %032h has unused bits set", LANE, flit));

    // Running totals
    lost = flit_sent(flit) - received - ((kind == FLIT_RESPONSE) ? 4'd1 : 4'd0);
    if (int'(lost) != expected_lost)
      vmb_scoreboard_pkg::fail($sformatf("lane %0d flit sent count %0d after %0d received: %0d lost, %0d dropped",
                                         LANE, flit_sent(flit), received, lost, expected_lost));
    freed = freed + lost;
    expected_lost = 0;
    received = flit_sent(flit);
    if (((flit_freed(flit) - partner_freed) & 4'hF) > ((sent - partner_freed) & 4'hF))
      vmb_scoreboard_pkg::fail($sformatf("lane %0d freed count %0d passes the %0d accesses sent", LANE,
                                         flit_freed(flit), sent));
    partner_freed = flit_freed(flit);

    case (kind)
      FLIT_RESPONSE: begin
        logic [TAG_W-1:0] tag;
        tag = flit[F_TAG_LO +: TAG_W];
        occupancy++;
        lane_occupancy[LANE] = occupancy;
        if (occupancy > QUEUE_DEPTH)
          vmb_scoreboard_pkg::fail($sformatf("lane %0d receive queue overrun: %0d responses", LANE, occupancy));
        lane_responses[LANE]++;
        vmb_scoreboard_pkg::remote_response(LANE, tag, flit[F_ERROR], flit[F_CYCLE_LO +: STAMP_W],
                                            flit[F_DATA_LO +: DATA_W]);
        tag_busy[tag] = 0;
      end
      FLIT_SQUASH: begin
        lane_notices[LANE]++;
        lane_notice_cycle[LANE] = vmb_scoreboard_pkg::cycle;
        vmb_scoreboard_pkg::squash_notice(LANE, flit[F_SQUASH_CYCLE_LO +: CYCLE_W]);
      end
      default: ;
    endcase
  endfunction

  function automatic void reset_link();
    sent = 0;
    freed = 0;
    received = 0;
    partner_freed = 0;
    occupancy = 0;
    expected_lost = 0;
    up = 0;
    tag_next = 0;
    for (int t = 0; t < 256; t++)
      tag_busy[t] = 0;
    lane_up[LANE] = 0;
    lane_occupancy[LANE] = 0;
    vmb_scoreboard_pkg::lane_up[LANE] = 0;
  endfunction

  initial begin
    reset_link();
    phy_rx_valid = 0;
    phy_rx_data = '0;
  end

  // The PHY side works on the falling edge of the forwarded clock, half a quarter period from the block's edges.
  always @(negedge phy_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      reset_link();
      phy_rx_valid <= 0;
      phy_rx_data <= {8{$urandom}};
    end else begin
      logic [PHY_W-1:0] word;

      if (phy_tx_valid) begin
        up = 1;
        lane_up[LANE] = 1;
        vmb_scoreboard_pkg::lane_up[LANE] = 1;
        take_flit(phy_tx_data[FLIT_W-1:0]);
        take_flit(phy_tx_data[PHY_W-1:FLIT_W]);
      end else if (up) begin
        vmb_scoreboard_pkg::fail($sformatf("lane %0d phy_tx_valid low while the link is up", LANE));
      end

      // Free receive entries
      if ($urandom_range(99) < lane_free_percent[LANE])
        for (int i = 0; i < lane_free_per_word[LANE] && occupancy > 0; i++) begin
          occupancy--;
          freed = freed + 1;
        end
      lane_occupancy[LANE] = occupancy;

      if (up && lane_invalid_next[LANE] > 0) begin
        lane_invalid_next[LANE]--;
        phy_rx_valid <= 0;
        phy_rx_data <= invalid_word();
      end else if (up || lane_eager[LANE] != 0) begin
        word[FLIT_W-1:0] = next_flit();
        word[PHY_W-1:FLIT_W] = next_flit();
        phy_rx_valid <= 1;
        phy_rx_data <= word;
      end else begin
        phy_rx_valid <= 0;
        phy_rx_data <= {8{$urandom}};
      end
    end
  end

endmodule
