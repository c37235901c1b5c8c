module vmb_order_tb;

  import vmb_pkg::*;
  import vmb_flit_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_ERRORS = 20;
  localparam int CORE_RESET_CYCLES = 24;
  localparam logic [7:0] READ_TAG = 8'hA0;
  localparam logic [7:0] CHECK_TAG = 8'hA1;

  string  test = "r9_held_write";
  int     lane_list = 4'hF;
  longint cycle_limit = 60000;
  int     errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %0d errors", errors);
      $finish(0);
    end
  endfunction

  // CLOCKS AND RESETS
  real    period_ns = 0.88889;
  logic   clk_core = 0;
  logic   rst_core_n = 0;
  logic [CHANNELS-1:0] link_rst_n = '0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  always @(posedge clk_core) begin
    cycle++;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
      $display("BENCH FAIL watchdog");
      $finish(0);
    end
  end

  // PORTS
  logic         lf_req_valid = 0;
  logic [127:0] lf_req_data = '0;
  logic         lf_rsp_ready = 1;
  logic         cyc_advance = 0;
  wire          lf_req_ready;
  wire          lf_rsp_valid;
  wire  [127:0] lf_rsp_data;
  wire          lf_squash;

  logic [CHANNELS-1:0][PHY_W-1:0] phy_rx_data;
  logic [CHANNELS-1:0]            phy_rx_valid;
  wire  [CHANNELS-1:0][PHY_W-1:0] phy_tx_data;
  wire  [CHANNELS-1:0]            phy_tx_valid;
  wire  [CHANNELS-1:0]            phy_clk;
  wire  [SCAN_PORTS-1:0]          scan_out;

  vmb_top dut (
    .clk_core        (clk_core),
    .clk_scan        (1'b0),
    .rst_core_n      (rst_core_n),
    .link_rst_n      (link_rst_n),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out),
    .lf_req_valid    (lf_req_valid),
    .lf_req_ready    (lf_req_ready),
    .lf_req_data     (lf_req_data),
    .lf_rsp_valid    (lf_rsp_valid),
    .lf_rsp_ready    (lf_rsp_ready),
    .lf_rsp_data     (lf_rsp_data),
    .lf_squash       (lf_squash),
    .cyc_advance     (cyc_advance),
    .ch0_phy_rx_data (phy_rx_data[0]),
    .ch0_phy_rx_valid(phy_rx_valid[0]),
    .ch0_phy_tx_data (phy_tx_data[0]),
    .ch0_phy_tx_valid(phy_tx_valid[0]),
    .ch0_phy_clk     (phy_clk[0]),
    .ch1_phy_rx_data (phy_rx_data[1]),
    .ch1_phy_rx_valid(phy_rx_valid[1]),
    .ch1_phy_tx_data (phy_tx_data[1]),
    .ch1_phy_tx_valid(phy_tx_valid[1]),
    .ch1_phy_clk     (phy_clk[1]),
    .ch2_phy_rx_data (phy_rx_data[2]),
    .ch2_phy_rx_valid(phy_rx_valid[2]),
    .ch2_phy_tx_data (phy_tx_data[2]),
    .ch2_phy_tx_valid(phy_tx_valid[2]),
    .ch2_phy_clk     (phy_clk[2]),
    .ch3_phy_rx_data (phy_rx_data[3]),
    .ch3_phy_rx_valid(phy_rx_valid[3]),
    .ch3_phy_tx_data (phy_tx_data[3]),
    .ch3_phy_tx_valid(phy_tx_valid[3]),
    .ch3_phy_clk     (phy_clk[3])
  );

  // LINK PARTNERS
  typedef struct {
    logic              write;
    logic [ADDR_W-1:0] addr;
    logic [DATA_W-1:0] data;
    logic [TAG_W-1:0]  tag;
  } access_t;

  access_t     lane_queue[CHANNELS][$];
  logic        lane_hold[CHANNELS];         // free no receive entry
  logic        lane_up[CHANNELS];
  int          lane_taken[CHANNELS];        // accesses that the channel's freed count reports taken
  int          lane_answered[CHANNELS];
  logic        remote_answered[CHANNELS][256];
  logic        remote_error[CHANNELS][256];
  logic [7:0]  remote_stamp[CHANNELS][256];
  logic [DATA_W-1:0] remote_word[CHANNELS][256];

  for (genvar k = 0; k < CHANNELS; k++) begin : g_partner
    logic [3:0] sent;
    logic [3:0] freed;
    logic [3:0] received;
    logic [3:0] partner_freed;
    int         occupancy;

    function automatic void clear();
      sent = 0;
      freed = 0;
      received = 0;
      partner_freed = 0;
      occupancy = 0;
      lane_up[k] = 0;
      lane_taken[k] = 0;
      lane_answered[k] = 0;
      lane_queue[k].delete();
      for (int t = 0; t < 256; t++)
        remote_answered[k][t] = 0;
    endfunction

    function automatic void take_flit(flit_t flit);
      logic [3:0] kind;
      logic [3:0] lost;
      logic [TAG_W-1:0] tag;

      if (!crc_good(flit)) begin
        fail($sformatf("lane %0d flit %032h has a bad CRC", k, flit));
        return;
      end
      kind = flit_type(flit);
      lost = flit_sent(flit) - received - ((kind == FLIT_RESPONSE) ? 4'd1 : 4'd0);
      if (lost != 0)
        fail($sformatf("lane %0d lost %0d flits from the block", k, lost));
      received = flit_sent(flit);
      lane_taken[k] += int'(4'(flit_freed(flit) - partner_freed));
      partner_freed = flit_freed(flit);

      if (kind == FLIT_RESPONSE) begin
        tag = flit[F_TAG_LO +: TAG_W];
        occupancy++;
        if (occupancy > QUEUE_DEPTH)
          fail($sformatf("lane %0d receive queue overrun", k));
        if (remote_answered[k][tag])
          fail($sformatf("lane %0d second response with tag %02h", k, tag));
        remote_answered[k][tag] = 1;
        remote_error[k][tag] = flit[F_ERROR];
        remote_stamp[k][tag] = flit[F_CYCLE_LO +: STAMP_W];
        remote_word[k][tag] = flit[F_DATA_LO +: DATA_W];
        lane_answered[k]++;
      end else if (kind != FLIT_IDLE && kind != FLIT_SQUASH) begin
        fail($sformatf("lane %0d flit %032h has type %0d", k, flit, kind));
      end
    endfunction

    function automatic flit_t next_flit();
      payload_t payload;
      if (lane_queue[k].size() > 0 && 4'(sent - partner_freed) < QUEUE_DEPTH) begin
        access_t a;
        a = lane_queue[k].pop_front();
        payload = access_payload(a.write, a.addr, 8'd0, a.tag, a.data);
        sent = sent + 1;
      end else begin
        payload = header(FLIT_IDLE, 4'd0, 4'd0);
      end
      payload[F_SEQ_LO +: 4] = sent;
      payload[F_CREDIT_LO +: 4] = freed;
      return seal(payload);
    endfunction

    initial begin
      clear();
      lane_hold[k] = 0;
      phy_rx_valid[k] = 0;
      phy_rx_data[k] = '0;
    end

    // The PHY side works on the falling edge of the forwarded clock.
    always @(negedge phy_clk[k] or negedge link_rst_n[k]) begin
      if (!link_rst_n[k]) begin
        clear();
        phy_rx_valid[k] <= 0;
      end else begin
        logic [PHY_W-1:0] word;
        if (phy_tx_valid[k]) begin
          lane_up[k] = 1;
          take_flit(phy_tx_data[k][FLIT_W-1:0]);
          take_flit(phy_tx_data[k][PHY_W-1:FLIT_W]);
        end
        if (!lane_hold[k]) begin
          freed = freed + 4'(occupancy);
          occupancy = 0;
        end
        if (lane_up[k]) begin
          word[FLIT_W-1:0] = next_flit();
          word[PHY_W-1:FLIT_W] = next_flit();
          phy_rx_valid[k] <= 1;
          phy_rx_data[k] <= word;
        end
      end
    end
  end

  // LOCAL PORT
  // Sampled in mid-cycle: a request or response seen there is taken at the next edge.
  logic        local_answered[256];
  logic        local_error[256];
  logic [DATA_W-1:0] local_word[256];
  longint      local_answer_cycle[256];
  int          squashes = 0;
  longint      last_squash_cycle = 0;

  always @(negedge clk_core) begin
    if (rst_core_n && lf_rsp_valid && lf_rsp_ready) begin
      logic [TAG_W-1:0] tag;
      tag = lf_rsp_data[LF_TAG_LO +: TAG_W];
      local_answered[tag] = 1;
      local_error[tag] = lf_rsp_data[LF_ERROR];
      local_word[tag] = lf_rsp_data[LF_DATA_LO +: DATA_W];
      local_answer_cycle[tag] = cycle + 1;
    end
    if (rst_core_n && lf_squash) begin
      squashes++;
      last_squash_cycle = cycle + 1;
    end
  end

  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic local_read(input logic [ADDR_W-1:0] addr, input logic [TAG_W-1:0] tag, output longint taken);
    local_answered[tag] = 0;
    @(posedge clk_core);
    #0.05;
    lf_req_data = '0;
    lf_req_data[LF_ADDR_LO +: ADDR_W] = addr;
    lf_req_data[LF_TAG_LO +: TAG_W] = tag;
    lf_req_valid = 1;
    do
      @(negedge clk_core);
    while (!lf_req_ready);
    @(posedge clk_core);
    taken = cycle;
    #0.05;
    lf_req_valid = 0;
  endtask

  task automatic wait_local(logic [TAG_W-1:0] tag, int limit);
    int waited;
    waited = 0;
    while (!local_answered[tag] && waited < limit) begin
      cycles(1);
      waited++;
    end
  endtask

  // Both resets, then every link up and the initialization pass over.
  task automatic restart();
    int waited;
    rst_core_n = 0;
    link_rst_n = '0;
    cycles(CORE_RESET_CYCLES);
    #0.05;
    rst_core_n = 1;
    link_rst_n = '1;
    waited = 0;
    while (waited < 600 && !(lf_req_ready && lane_up[0] && lane_up[1] && lane_up[2] && lane_up[3])) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= 600)
      fail("block not running 600 cycles after the resets");
  endtask

  // HELD WRITE
  // The partner frees no receive entry, so after the fill every access of the lane waits in its request queue, and
  // once the fill is granted the next accesses take the queue's entries in order. W1 (bank 5, committed cycle) thus
  // waits in the entry after the reads ahead of it, and W2 (bank 6) in the next. A local read of W1's line taken
  // after the lane reports both writes taken must return W1's word. A read taken earlier may return the old word
  // only if a squash follows.
  localparam logic [ADDR_W-1:0] HELD_LINE = {8'd200, 3'd5};
  localparam logic [ADDR_W-1:0] OTHER_LINE = {8'd201, 3'd6};
  localparam int READ_BANK = 2;
  localparam int CHANNEL_QUEUE = 8;

  int cases_ordered = 0;
  int cases_held = 0;

  function automatic void send_reads(int lane, int first, int count);
    for (int i = first; i < first + count; i++)
      lane_queue[lane].push_back('{write: 0, addr: {8'(i), 3'(READ_BANK)}, data: 56'd0, tag: 8'(i)});
  endfunction

  task automatic wait_taken(int lane, int count, int limit);
    int waited;
    waited = 0;
    while (waited < limit && lane_taken[lane] < count) begin
      cycles(1);
      waited++;
    end
  endtask

  // Reads that get a response entry with no receive entry freed: the accesses that the top takes until it stops,
  // less the channel request queue.
  task automatic measure_fill(int lane, output int fill);
    int quiet;
    int last;
    restart();
    lane_hold[lane] = 1;
    send_reads(lane, 0, 64);
    quiet = 0;
    last = 0;
    while (quiet < 200) begin
      cycles(1);
      quiet = (lane_taken[lane] == last) ? quiet + 1 : 0;
      last = lane_taken[lane];
    end
    fill = lane_taken[lane] - CHANNEL_QUEUE;
    $display("[%0d] lane %0d: the top took %0d reads with no receive entry freed, fill %0d", cycle, lane,
             lane_taken[lane], fill);
    lane_hold[lane] = 0;
  endtask

  task automatic held_write(int lane, int fill, int ahead);
    logic [DATA_W-1:0] held_word;
    logic              ordered;
    logic              early;
    int                reads;
    int                waited;
    int                squashes_before;
    longint            read_taken;
    longint            release_cycle;
    longint            check_taken;

    restart();
    held_word = {$urandom, $urandom} | 56'h1;
    reads = fill + ahead;
    lane_hold[lane] = 1;
    send_reads(lane, 0, fill);
    wait_taken(lane, fill, 400);
    cycles(64);
    send_reads(lane, fill, ahead);
    lane_queue[lane].push_back('{write: 1, addr: HELD_LINE, data: held_word, tag: 8'(reads)});
    lane_queue[lane].push_back('{write: 1, addr: OTHER_LINE, data: ~held_word, tag: 8'(reads + 1)});
    wait_taken(lane, reads + 2, 400);
    ordered = lane_taken[lane] >= reads + 2;
    cycles(16);

    squashes_before = squashes;
    local_read(HELD_LINE, READ_TAG, read_taken);
    wait_local(READ_TAG, 200);
    early = local_answered[READ_TAG];

    release_cycle = cycle;
    lane_hold[lane] = 0;
    waited = 0;
    while (waited < 2000 && (lane_answered[lane] < reads + 2 || !local_answered[READ_TAG])) begin
      cycles(1);
      waited++;
    end
    if (waited >= 2000) begin
      fail($sformatf("lane %0d, %0d reads ahead: %0d of %0d remote accesses and %0s local read answered 2000 cycles after the release",
                     lane, ahead, lane_answered[lane], reads + 2, local_answered[READ_TAG] ? "the" : "not the"));
      return;
    end

    // Remote responses
    for (int i = 0; i < reads; i++)
      if (remote_error[lane][i] || remote_word[lane][i] != 0)
        fail($sformatf("lane %0d read of line %03h: error %0d, word %014h, expected word 0", lane,
                       {8'(i), 3'(READ_BANK)}, remote_error[lane][i], remote_word[lane][i]));
    for (int i = reads; i < reads + 2; i++)
      if (remote_error[lane][i] || remote_stamp[lane][i] != 0 || remote_word[lane][i] != 0)
        fail($sformatf("lane %0d write with tag %02h: error %0d, stamp %0d, word %014h, expected stamp 0", lane, i,
                       remote_error[lane][i], remote_stamp[lane][i], remote_word[lane][i]));

    // The local read
    if (local_error[READ_TAG]) begin
      fail($sformatf("lane %0d, %0d reads ahead: local read of line %03h answered with an error", lane, ahead, HELD_LINE));
    end else if (ordered && local_word[READ_TAG] != held_word) begin
      fail($sformatf("lane %0d, %0d reads ahead: local read of line %03h taken at edge %0d returns %014h, expected %014h of the committed-cycle write that the lane reported taken before it",
                     lane, ahead, HELD_LINE, read_taken, local_word[READ_TAG], held_word));
    end else if (local_word[READ_TAG] != held_word && local_word[READ_TAG] != 0) begin
      fail($sformatf("lane %0d, %0d reads ahead: local read of line %03h returns %014h, expected 0 or %014h", lane, ahead,
                     HELD_LINE, local_word[READ_TAG], held_word));
    end else if (local_word[READ_TAG] == 0 && squashes == squashes_before) begin
      fail($sformatf("lane %0d, %0d reads ahead: local read of line %03h returns the word before the committed-cycle write and no squash follows",
                     lane, ahead, HELD_LINE));
    end
    if (ordered && squashes != squashes_before)
      fail($sformatf("lane %0d, %0d reads ahead: lf_squash in cycle %0d, but every remote write looked up before the only local read was inserted",
                     lane, ahead, last_squash_cycle - 1));

    // The line after the write was answered
    local_read(HELD_LINE, CHECK_TAG, check_taken);
    wait_local(CHECK_TAG, 200);
    if (!local_answered[CHECK_TAG])
      fail($sformatf("lane %0d, %0d reads ahead: second local read of line %03h not answered", lane, ahead, HELD_LINE));
    else if (local_word[CHECK_TAG] != held_word)
      fail($sformatf("lane %0d, %0d reads ahead: local read of line %03h after the write was answered returns %014h, expected %014h",
                     lane, ahead, HELD_LINE, local_word[CHECK_TAG], held_word));

    if (ordered)
      cases_ordered++;
    if (ordered && !early)
      cases_held++;
    $display("[%0d] lane %0d, %0d reads ahead: writes %0s taken before the read, read %0s, word %014h, %0d squashes",
             cycle, lane, ahead, ordered ? "were" : "not all", early ?
             $sformatf("answered %0d cycles after its take", local_answer_cycle[READ_TAG] - read_taken) :
             $sformatf("answered %0d cycles after the release", local_answer_cycle[READ_TAG] - release_cycle),
             local_word[READ_TAG], squashes - squashes_before);
  endtask

  // RUN
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("lanes=%h", lane_list));
    for (int t = 0; t < 256; t++)
      local_answered[t] = 0;

    if (test == "r9_held_write") begin
      for (int lane = 0; lane < CHANNELS; lane++)
        if (lane_list[lane]) begin
          int fill;
          measure_fill(lane, fill);
          for (int ahead = 0; ahead <= CHANNEL_QUEUE - 2; ahead++)
            held_write(lane, fill, ahead);
        end
      // A run in which no read waited for its write shows nothing, for example after a change of queue sizes.
      if (cases_held == 0)
        fail($sformatf("no case held the local read until the release (%0d with both writes taken first)",
                       cases_ordered));
    end else begin
      fail($sformatf("unknown test %s", test));
    end

    $display("%0d cases with both writes taken before the read, %0d of them with the read held until the release",
             cases_ordered, cases_held);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish(0);
  end

endmodule
