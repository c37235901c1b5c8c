module vmb_order_tb;

  import vmb_pkg::*;
  import vmb_flit_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_ERRORS = 20;
  localparam int CORE_RESET_CYCLES = 24;
  localparam int LINK_RESET_CYCLES = 16;
  localparam logic [7:0] READ_TAG = 8'hA0;
  localparam logic [7:0] CHECK_TAG = 8'hA1;

  string  test = "r9_held_write";
  int     lane_list = 4'hF;
  int     seed = 1;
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
  // An access with tag -1 gets the next free tag below AUTO_TAGS. These tags run on across link resets, and one that
  // was unanswered at a reset is not used again for STALE_CYCLES, so that a late response from an earlier session
  // can never pass for one of the present session.
  localparam int AUTO_TAGS = 240;
  localparam int STALE_CYCLES = 1000;
  localparam int WRITE_PERCENT = 50;          // of random accesses, local and remote

  typedef struct {
    logic               write;
    logic [ADDR_W-1:0]  addr;
    logic [DATA_W-1:0]  data;
    int                 tag;
    logic [CYCLE_W-1:0] cycle;
  } access_t;

  access_t     lane_queue[CHANNELS][$];
  logic        lane_hold[CHANNELS];         // free no receive entry
  logic        lane_traffic[CHANNELS];      // random accesses whenever the queue is empty
  logic        lane_up[CHANNELS];
  int          lane_session[CHANNELS];      // link resets seen, plus one
  longint      lane_reset_cycle[CHANNELS];
  int          lane_next_tag[CHANNELS];
  int          lane_taken[CHANNELS];        // accesses that the channel's freed count reports taken
  int          lane_answered[CHANNELS];
  int          stale_responses[CHANNELS];
  int          lanes_done;                  // lanes whose link resets have ended
  logic        advances_done;               // the cluster's advances have ended
  logic        remote_outstanding[CHANNELS][256];
  int          remote_session[CHANNELS][256];
  longint      remote_sent_cycle[CHANNELS][256];
  longint      remote_stale_until[CHANNELS][256];
  logic        remote_answered[CHANNELS][256];
  logic        remote_error[CHANNELS][256];
  logic [7:0]  remote_stamp[CHANNELS][256];
  logic [DATA_W-1:0] remote_word[CHANNELS][256];
  logic        remote_write[CHANNELS][256];
  logic [CYCLE_W-1:0] remote_cycle[CHANNELS][256];

  // Random traffic
  logic [CYCLE_W-1:0] committed_cycle = 0;
  logic        remote_upper = 0;            // rows 128 to 255 only
  int          avoid_hash1 = -1;            // no random write with this H1
  int          local_bank = -1;             // every random local access to this bank
  int          remote_bank_percent = 0;     // share of random remote accesses sent to local_bank

  // Emulated cycles of the random writes
  localparam int CYCLE_WRITES = 200;        // writes of each emulated cycle from each partner
  logic        advancing = 0;               // random writes carry the emulated cycle of their place in the lane
  logic        next_cycle_answered = 0;     // a write of committed_cycle + 1 answered, so the advance was applied
  int          lane_writes_sent[CHANNELS];
  int          cycle_writes_sent[CHANNELS][256];
  int          cycle_writes_answered[CHANNELS][256];

  function automatic logic [7:0] hash1(logic [ADDR_W-1:0] a);
    return {a[4:0], a[10:8]} ^ {a[7:5], 5'b0};
  endfunction

  function automatic access_t random_remote(int lane);
    access_t a;
    a.write = $urandom_range(99) < WRITE_PERCENT;
    a.data = {$urandom, $urandom};
    a.tag = -1;
    a.cycle = committed_cycle;
    do begin
      a.addr = {remote_upper | 1'($urandom), 7'($urandom), 3'($urandom)};
      if (local_bank >= 0 && $urandom_range(99) < remote_bank_percent)
        a.addr[2:0] = 3'(local_bank);
    end while (a.write && avoid_hash1 >= 0 && hash1(a.addr) == 8'(avoid_hash1));

    // Writes 0 to 199 of a lane belong to cycle 0, writes 200 to 399 to cycle 1, and so on. A write two cycles ahead
    // of the bench's committed cycle is sent as a read instead. It comes only after 200 writes of the next cycle have
    // passed the channel-port register, so only when the bench sees an advance hundreds of cycles late.
    if (advancing && a.write) begin
      a.cycle = 8'(lane_writes_sent[lane] / CYCLE_WRITES);
      if (8'(a.cycle - committed_cycle) > 8'd1) begin
        a.write = 0;
        a.cycle = committed_cycle;
      end
    end
    return a;
  endfunction

  function automatic int stale_total();
    int count;
    count = 0;
    for (int k = 0; k < CHANNELS; k++)
      count += stale_responses[k];
    return count;
  endfunction

  // SQUASH NOTICES
  // Every squash edge expects a notice of committed_cycle + 1 on each lane. Notices come in squash order, and one may
  // carry a later squash's cycle when the earlier notices were merged into it. A notice reaches the PHY 7 to 10 cycles
  // after its squash edge, so one missing after NOTICE_LIMIT cycles fails. A squash at edge k + 3 or earlier after a
  // link reset, with k the second edge that sees link_rst_n high, or before a core reset, may send no notice.
  localparam int NOTICE_LIMIT = 16;

  typedef struct {
    logic [CYCLE_W-1:0] cycle;
    longint             squash_edge;
    int                 phase;
    logic               due;
  } notice_t;

  notice_t     notice_expected[CHANNELS][$];
  longint      quarter_rise[CHANNELS];      // last rising edge of phy_clk, which is a clk_quarter edge
  longint      link_release[CHANNELS];      // edge k of the latest link reset
  int          notices_checked = 0;
  int          notices_merged = 0;
  int          notices_lost = 0;
  int          squash_phase[CHANNELS][4];   // squash edges by position in the lane's quarter period, 0 on its edge

  function automatic string notices_text(int lane);
    string text;
    text = "none";
    foreach (notice_expected[lane][i])
      text = $sformatf("%0scycle %0d (squash edge %0d, phase %0d)", i == 0 ? "" : {text, ", "},
                       notice_expected[lane][i].cycle, notice_expected[lane][i].squash_edge,
                       notice_expected[lane][i].phase);
    return text;
  endfunction

  function automatic void notice_expect(longint squash_edge);
    for (int k = 0; k < CHANNELS; k++)
      if (link_rst_n[k]) begin
        notice_t n;
        n.cycle = committed_cycle + 8'd1;
        n.squash_edge = squash_edge;
        n.phase = (quarter_rise[k] > link_release[k]) ? int'((squash_edge - quarter_rise[k]) % 4) : -1;
        n.due = squash_edge > link_release[k] + 3;
        notice_expected[k].push_back(n);
        if (n.due && n.phase >= 0)
          squash_phase[k][n.phase]++;
      end
  endfunction

  function automatic void notice_seen(int lane, logic [CYCLE_W-1:0] emulated);
    int match;
    match = -1;
    foreach (notice_expected[lane][i])
      if (match < 0 && notice_expected[lane][i].cycle == emulated)
        match = i;
    // A notice of no pending cycle is taken as the oldest squash's, so that one fault gives one line.
    if (match < 0) begin
      fail($sformatf("lane %0d squash notice for emulated cycle %0d, pending squashes: %s", lane, emulated,
                     notices_text(lane)));
      if (notice_expected[lane].size() > 0)
        void'(notice_expected[lane].pop_front());
      return;
    end
    notices_checked++;
    notices_merged += match;
    repeat (match + 1)
      void'(notice_expected[lane].pop_front());
  endfunction

  // Emptied at a link reset, since the partner takes no word in it
  function automatic void notices_clear(int lane);
    notices_lost += notice_expected[lane].size();
    notice_expected[lane].delete();
  endfunction

  always @(negedge clk_core)
    for (int k = 0; k < CHANNELS; k++)
      while (notice_expected[k].size() > 0 && cycle - notice_expected[k][0].squash_edge > NOTICE_LIMIT) begin
        if (notice_expected[k][0].due)
          fail($sformatf("lane %0d got no squash notice for emulated cycle %0d within %0d cycles of the squash edge %0d",
                         k, notice_expected[k][0].cycle, NOTICE_LIMIT, notice_expected[k][0].squash_edge));
        else
          notices_lost++;
        void'(notice_expected[k].pop_front());
      end

  // A notice still in the port register at a core reset is lost.
  always @(negedge rst_core_n)
    for (int k = 0; k < CHANNELS; k++)
      foreach (notice_expected[k][i])
        notice_expected[k][i].due = 0;

  function automatic int outstanding(int lane);
    int count;
    count = 0;
    for (int t = 0; t < 256; t++)
      count += int'(remote_outstanding[lane][t]);
    return count;
  endfunction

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
      lane_session[k]++;
      lane_reset_cycle[k] = cycle;
      lane_taken[k] = 0;
      lane_answered[k] = 0;
      lane_queue[k].delete();
      notices_clear(k);
      for (int t = 0; t < 256; t++) begin
        remote_answered[k][t] = 0;
        if (remote_outstanding[k][t]) begin
          remote_outstanding[k][t] = 0;
          remote_stale_until[k][t] = cycle + STALE_CYCLES;
        end
      end
    endfunction

    function automatic int free_tag();
      for (int i = 0; i < AUTO_TAGS; i++) begin
        int t;
        t = (lane_next_tag[k] + i) % AUTO_TAGS;
        if (!remote_outstanding[k][t] && remote_stale_until[k][t] <= cycle) begin
          lane_next_tag[k] = (t + 1) % AUTO_TAGS;
          return t;
        end
      end
      return -1;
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
        if (remote_outstanding[k][tag]) begin
          remote_outstanding[k][tag] = 0;
          remote_answered[k][tag] = 1;
          remote_error[k][tag] = flit[F_ERROR];
          remote_stamp[k][tag] = flit[F_CYCLE_LO +: STAMP_W];
          remote_word[k][tag] = flit[F_DATA_LO +: DATA_W];
          lane_answered[k]++;
          if (advancing && remote_write[k][tag]) begin
            cycle_writes_answered[k][remote_cycle[k][tag]]++;
            if (flit[F_ERROR])
              fail($sformatf("lane %0d write with tag %02h of emulated cycle %0d answered with an error, committed cycle %0d",
                             k, tag, remote_cycle[k][tag], committed_cycle));
            else if (remote_cycle[k][tag] == committed_cycle + 8'd1)
              next_cycle_answered = 1;
          end
        end else if (remote_session[k][tag] != lane_session[k]) begin
          stale_responses[k]++;
          fail($sformatf("lane %0d response with tag %02h (word %014h, error %0d) to an access sent in cycle %0d, before the link reset of cycle %0d",
                         k, tag, flit[F_DATA_LO +: DATA_W], flit[F_ERROR], remote_sent_cycle[k][tag],
                         lane_reset_cycle[k]));
        end else begin
          fail($sformatf("lane %0d response with tag %02h, which has no access outstanding", k, tag));
        end
      end else if (kind == FLIT_SQUASH) begin
        notice_seen(k, flit[F_SQUASH_CYCLE_LO +: CYCLE_W]);
      end else if (kind != FLIT_IDLE) begin
        fail($sformatf("lane %0d flit %032h has type %0d", k, flit, kind));
      end
    endfunction

    function automatic flit_t next_flit();
      payload_t payload;
      access_t  a;
      logic     have;
      have = 0;
      if (4'(sent - partner_freed) < QUEUE_DEPTH) begin
        if (lane_queue[k].size() > 0) begin
          a = lane_queue[k][0];
          have = 1;
        end else if (lane_traffic[k]) begin
          a = random_remote(k);
          have = 1;
        end
        if (have && a.tag < 0)
          a.tag = free_tag();
        if (have && a.tag < 0)
          have = 0;
        else if (have && lane_queue[k].size() > 0)
          void'(lane_queue[k].pop_front());
      end
      if (have) begin
        payload = access_payload(a.write, a.addr, a.cycle, 8'(a.tag), a.data);
        sent = sent + 1;
        remote_outstanding[k][a.tag] = 1;
        remote_session[k][a.tag] = lane_session[k];
        remote_sent_cycle[k][a.tag] = cycle;
        remote_write[k][a.tag] = a.write;
        remote_cycle[k][a.tag] = a.cycle;
        if (advancing && a.write) begin
          lane_writes_sent[k]++;
          cycle_writes_sent[k][a.cycle]++;
        end
      end else begin
        payload = header(FLIT_IDLE, 4'd0, 4'd0);
      end
      payload[F_SEQ_LO +: 4] = sent;
      payload[F_CREDIT_LO +: 4] = freed;
      return seal(payload);
    endfunction

    initial begin
      for (int t = 0; t < 256; t++) begin
        remote_outstanding[k][t] = 0;
        remote_session[k][t] = 0;
        remote_stale_until[k][t] = 0;
      end
      lane_session[k] = 0;
      lane_next_tag[k] = 0;
      stale_responses[k] = 0;
      quarter_rise[k] = 0;
      link_release[k] = 0;
      for (int p = 0; p < 4; p++)
        squash_phase[k][p] = 0;
      clear();
      lane_hold[k] = 0;
      lane_traffic[k] = 0;
      phy_rx_valid[k] = 0;
      phy_rx_data[k] = '0;
    end

    always @(posedge phy_clk[k])
      quarter_rise[k] = cycle;

    always @(posedge link_rst_n[k])
      link_release[k] = cycle + 2;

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

  // Link reset of the given length in core cycles, counted from the first edge that sees it low
  task automatic link_reset(int lane, int length);
    @(posedge clk_core);
    #0.05;
    link_rst_n[lane] = 0;
    cycles(length);
    #0.05;
    link_rst_n[lane] = 1;
  endtask

  // LOCAL PORT
  // Sampled in mid-cycle: a request or response seen there is taken at the next edge. Tags from LOCAL_TAGS up are
  // left to directed accesses.
  localparam int LOCAL_TAGS = 8'hA0;

  logic        local_outstanding[256];
  logic        local_answered[256];
  logic        local_error[256];
  logic [7:0]  local_stamp[256];
  logic [DATA_W-1:0] local_word[256];
  longint      local_take_cycle[256];
  longint      local_answer_cycle[256];
  int          local_taken = 0;
  int          closed_cycles = 0;
  logic        measuring = 0;
  int          squashes = 0;
  longint      last_squash_cycle = 0;
  int          local_in_flight = 0;         // taken and not answered since the latest core reset
  longint      init_end_cycle = -1;         // first cycle with lf_req_ready high after the latest core reset

  // Advances seen at the ports
  // A pulse sampled at advance_edge is taken as applied at the first cycle with lf_req_ready high or the first
  // answer to a write of the next cycle, and as cancelled at lf_squash. A pulse in the lf_squash cycle is dropped,
  // which the bench counts as cancelled too.
  localparam int LOCAL_REQUEST_QUEUE = 14;  // entries, Top pipeline (Queue sizes)
  logic        advance_waiting = 0;
  longint      advance_edge = 0;
  int          advances = 0;
  int          advance_cancels = 0;
  int          pending_cycles = 0;          // lf_req_ready low from a taken pulse until its advance is seen to end
  int          full_cycles = 0;             // low outside them, LOCAL_REQUEST_QUEUE or more accesses in flight
  int          blocked_cycles = 0;          // low outside them, fewer accesses in flight

  always @(negedge clk_core) begin
    if (rst_core_n && measuring) begin
      logic pending;
      pending = advance_waiting && cycle >= advance_edge && !lf_req_ready;
      if (pending)
        pending_cycles++;
      if (!lf_req_ready && !pending && local_in_flight >= LOCAL_REQUEST_QUEUE)
        full_cycles++;
      else if (!lf_req_ready && !pending)
        blocked_cycles++;
    end
    if (rst_core_n && lf_req_valid && lf_req_ready) begin
      logic [TAG_W-1:0] tag;
      tag = lf_req_data[LF_TAG_LO +: TAG_W];
      if (local_outstanding[tag])
        fail($sformatf("local tag %02h offered again while outstanding", tag));
      local_outstanding[tag] = 1;
      local_take_cycle[tag] = cycle + 1;
      local_taken++;
      local_in_flight++;
    end
    if (rst_core_n && measuring && !lf_req_ready)
      closed_cycles++;
    if (rst_core_n && lf_rsp_valid && lf_rsp_ready) begin
      logic [TAG_W-1:0] tag;
      tag = lf_rsp_data[LF_TAG_LO +: TAG_W];
      if (!local_outstanding[tag])
        fail($sformatf("local response with tag %02h, which has no access outstanding", tag));
      local_outstanding[tag] = 0;
      local_answered[tag] = 1;
      local_error[tag] = lf_rsp_data[LF_ERROR];
      local_stamp[tag] = lf_rsp_data[LF_STAMP_LO +: STAMP_W];
      local_word[tag] = lf_rsp_data[LF_DATA_LO +: DATA_W];
      local_answer_cycle[tag] = cycle + 1;
      local_in_flight--;
    end
    if (rst_core_n && lf_squash) begin
      squashes++;
      last_squash_cycle = cycle + 1;
      notice_expect(cycle + 1);
    end
    if (rst_core_n && advance_waiting && lf_squash) begin
      advance_waiting = 0;
      advance_cancels++;
    end else if (rst_core_n && advance_waiting && cycle >= advance_edge && (lf_req_ready || next_cycle_answered)) begin
      advance_waiting = 0;
      next_cycle_answered = 0;
      committed_cycle++;
      advances++;
    end
  end

  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // One directed access. It is withdrawn if lf_req_ready stays low for limit cycles.
  task automatic local_access(input logic write, input logic [ADDR_W-1:0] addr, input logic [DATA_W-1:0] data,
                              input logic [TAG_W-1:0] tag, input int limit, output longint taken);
    int   waited;
    logic ready;
    local_answered[tag] = 0;
    @(posedge clk_core);
    #0.05;
    lf_req_data = '0;
    lf_req_data[LF_DATA_LO +: DATA_W] = write ? data : '0;
    lf_req_data[LF_ADDR_LO +: ADDR_W] = addr;
    lf_req_data[LF_WRITE] = write;
    lf_req_data[LF_TAG_LO +: TAG_W] = tag;
    lf_req_valid = 1;
    waited = 0;
    do begin
      @(negedge clk_core);
      ready = lf_req_ready;
      waited++;
    end while (!ready && waited < limit);
    @(posedge clk_core);
    taken = ready ? cycle : -1;
    #0.05;
    lf_req_valid = 0;
  endtask

  task automatic local_read(input logic [ADDR_W-1:0] addr, input logic [TAG_W-1:0] tag, output longint taken);
    local_access(0, addr, '0, tag, 1000000, taken);
  endtask

  task automatic wait_local(logic [TAG_W-1:0] tag, int limit);
    int waited;
    waited = 0;
    while (!local_answered[tag] && waited < limit) begin
      cycles(1);
      waited++;
    end
  endtask

  // Random local traffic, one access offered in every cycle, directed accesses first
  logic        local_stream = 0;
  logic        stream_busy = 0;
  logic        stream_take = 0;
  logic        local_lower = 0;             // rows 0 to 127 only
  int          local_next_tag = 0;
  access_t     local_directed[$];

  always @(negedge clk_core)
    stream_take = lf_req_valid && lf_req_ready;

  always @(posedge clk_core) begin
    if (local_stream || stream_busy) begin
      #0.05;
      if (!lf_req_valid || stream_take) begin
        access_t a;
        lf_req_valid = 0;
        stream_busy = 0;
        if (local_stream) begin
          if (local_directed.size() > 0) begin
            a = local_directed.pop_front();
          end else begin
            a.write = $urandom_range(99) < WRITE_PERCENT;
            a.addr = {~local_lower & 1'($urandom), 7'($urandom), 3'($urandom)};
            if (local_bank >= 0)
              a.addr[2:0] = 3'(local_bank);
            a.data = {$urandom, $urandom};
            a.tag = -1;
            for (int i = 0; i < LOCAL_TAGS && a.tag < 0; i++)
              if (!local_outstanding[(local_next_tag + i) % LOCAL_TAGS])
                a.tag = (local_next_tag + i) % LOCAL_TAGS;
            local_next_tag = (a.tag + 1) % LOCAL_TAGS;
          end
          if (a.tag >= 0) begin
            local_answered[a.tag] = 0;
            lf_req_data = '0;
            lf_req_data[LF_DATA_LO +: DATA_W] = a.write ? a.data : '0;
            lf_req_data[LF_ADDR_LO +: ADDR_W] = a.addr;
            lf_req_data[LF_WRITE] = a.write;
            lf_req_data[LF_TAG_LO +: TAG_W] = 8'(a.tag);
            lf_req_valid = 1;
            stream_busy = 1;
          end
        end
      end
    end
  end

  // One cyc_advance pulse, then the first cycle with lf_req_ready high again
  task automatic advance(int limit, output logic applied);
    int waited;
    @(posedge clk_core);
    #0.05;
    cyc_advance = 1;
    @(posedge clk_core);
    #0.05;
    cyc_advance = 0;
    waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
    end while (!lf_req_ready && waited < limit);
    applied = lf_req_ready;
    if (applied)
      committed_cycle++;
  endtask

  // Both resets, then every link up and the initialization pass over.
  task automatic restart();
    int waited;
    rst_core_n = 0;
    link_rst_n = '0;
    committed_cycle = 0;
    for (int t = 0; t < 256; t++) begin
      local_outstanding[t] = 0;
      local_answered[t] = 0;
    end
    local_in_flight = 0;
    cycles(CORE_RESET_CYCLES);
    #0.05;
    rst_core_n = 1;
    link_rst_n = '1;
    init_end_cycle = -1;
    waited = 0;
    while (waited < 600 && !(lf_req_ready && lane_up[0] && lane_up[1] && lane_up[2] && lane_up[3])) begin
      @(negedge clk_core);
      if (lf_req_ready && init_end_cycle < 0)
        init_end_cycle = cycle;
      waited++;
    end
    if (waited >= 600)
      fail("block not running 600 cycles after the resets");
  endtask

  // Traffic stopped, then every access answered
  task automatic drain(string name, int limit);
    int waited;
    int left;
    waited = 0;
    do begin
      cycles(1);
      waited++;
      left = 0;
      for (int k = 0; k < CHANNELS; k++)
        left += outstanding(k) + lane_queue[k].size();
      for (int t = 0; t < 256; t++)
        left += int'(local_outstanding[t]);
    end while (left > 0 && waited < limit);
    if (left > 0) begin
      for (int k = 0; k < CHANNELS; k++)
        if (outstanding(k) > 0)
          fail($sformatf("%s: lane %0d has %0d accesses unanswered %0d cycles after the traffic stopped", name, k,
                         outstanding(k), limit));
      for (int t = 0; t < 256; t++)
        if (local_outstanding[t])
          fail($sformatf("%s: local access with tag %02h taken at edge %0d unanswered %0d cycles after the traffic stopped",
                         name, t, local_take_cycle[t], limit));
    end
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
      lane_queue[lane].push_back('{write: 0, addr: {8'(i), 3'(READ_BANK)}, data: 56'd0, tag: i, cycle: 8'd0});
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
    lane_queue[lane].push_back('{write: 1, addr: HELD_LINE, data: held_word, tag: reads, cycle: 8'd0});
    lane_queue[lane].push_back('{write: 1, addr: OTHER_LINE, data: ~held_word, tag: reads + 1, cycle: 8'd0});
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

  // TWO LINK RESETS
  // Channel 0's write of the next cycle waits in the top across two link resets, and the cluster then advances.
  // No response may come for it, because its tag belongs to the session before the resets.
  localparam logic [ADDR_W-1:0] SESSION_LINE = {8'd210, 3'd1};

  task automatic wait_up(int lane, int limit);
    int waited;
    waited = 0;
    while (!lane_up[lane] && waited < limit) begin
      cycles(1);
      waited++;
    end
  endtask

  task automatic two_resets_waiting_write();
    logic applied;
    int   stale_before;
    int   waited;

    restart();
    stale_before = stale_responses[0];
    lane_queue[0].push_back('{write: 1, addr: SESSION_LINE, data: {$urandom, $urandom}, tag: 1,
                              cycle: committed_cycle + 8'd1});
    wait_taken(0, 1, 400);
    if (lane_taken[0] < 1) begin
      fail("link_two_resets: lane 0 write of cycle 1 not taken");
      return;
    end
    cycles(8);
    link_reset(0, LINK_RESET_CYCLES);
    cycles(29);
    link_reset(0, LINK_RESET_CYCLES);
    wait_up(0, 200);
    advance(2000, applied);
    if (!applied)
      fail("link_two_resets: advance not applied within 2000 cycles");

    // A read of the new session, then time for a late response to tag 1
    lane_queue[0].push_back('{write: 0, addr: SESSION_LINE, data: '0, tag: 2, cycle: committed_cycle});
    waited = 0;
    while (waited < 400 && !remote_answered[0][2]) begin
      cycles(1);
      waited++;
    end
    if (!remote_answered[0][2])
      fail("link_two_resets: lane 0 read sent after the advance not answered within 400 cycles");
    cycles(300);
    $display("[%0d] link_two_resets, waiting write: %0d responses to tag 01 after the resets", cycle,
             stale_responses[0] - stale_before);
  endtask

  // All four lanes and the local port busy, and each lane's link reset twice in a row with 1 to 35 cycles between.
  // The local port works on bank 0 alone and a quarter of the remote accesses go there too, so that remote accesses
  // wait in the top's request queues across both resets.
  task automatic two_resets_traffic(int count);
    int stale_before;
    int taken_before;

    restart();
    stale_before = stale_total();
    taken_before = local_taken;
    remote_upper = 1;
    local_lower = 1;
    local_bank = 0;
    remote_bank_percent = 25;
    for (int k = 0; k < CHANNELS; k++)
      lane_traffic[k] = 1;
    local_stream = 1;

    // Each lane counts itself done, since Verilator's coverage build cannot compile a wait fork here.
    lanes_done = 0;
    for (int k = 0; k < CHANNELS; k++)
      fork
        automatic int lane = k;
        begin
          for (int n = 0; n < count; n++) begin
            int high;
            cycles($urandom_range(300, 100));
            high = $urandom_range(35, 1);
            link_reset(lane, LINK_RESET_CYCLES);
            cycles(high - 1);
            link_reset(lane, LINK_RESET_CYCLES);
          end
          lanes_done++;
        end
      join_none
    wait (lanes_done == CHANNELS);
    cycles(300);

    for (int k = 0; k < CHANNELS; k++)
      lane_traffic[k] = 0;
    local_stream = 0;
    drain("link_two_resets", 3000);
    $display("[%0d] link_two_resets, traffic: %0d pairs of link resets on each lane, %0d responses from an earlier session, %0d local accesses taken",
             cycle, count, stale_total() - stale_before, local_taken - taken_before);
    remote_upper = 0;
    local_lower = 0;
    local_bank = -1;
    remote_bank_percent = 0;
  endtask

  // HELD WRITE ACROSS A LINK RESET
  // A write of the next cycle waits in the lane's channel-port register when the link is reset. The new session's
  // read of its line and write of the committed cycle must be taken at once, the old write must vanish, and the new
  // write must be performed in its own cycle.
  localparam logic [7:0] OLD_TAG = 8'h40;
  localparam logic [7:0] NEW_READ_TAG = 8'h41;
  localparam logic [7:0] NEW_WRITE_TAG = 8'h42;
  localparam int TAKE_LIMIT = 100;

  task automatic held_write_link_reset(int lane);
    logic [ADDR_W-1:0]  old_line;
    logic [ADDR_W-1:0]  new_line;
    logic [DATA_W-1:0]  old_word;
    logic [DATA_W-1:0]  new_word;
    logic [CYCLE_W-1:0] old_cycle;
    longint             sent_cycle;
    longint             taken_cycle;
    longint             read_taken;
    logic               applied;
    int                 waited;

    old_line = {8'(210 + lane), 3'd1};
    new_line = {8'(220 + lane), 3'd4};
    old_word = {$urandom, $urandom} | 56'h1;
    new_word = {$urandom, $urandom} | 56'h1;
    old_cycle = committed_cycle;

    lane_queue[lane].push_back('{write: 1, addr: old_line, data: old_word, tag: OLD_TAG, cycle: committed_cycle + 8'd1});
    wait_taken(lane, 1, 400);
    if (lane_taken[lane] < 1) begin
      fail($sformatf("link_held_write lane %0d: write of cycle %0d not taken", lane, old_cycle + 1));
      return;
    end
    cycles(40);
    link_reset(lane, LINK_RESET_CYCLES);
    cycles(30);

    sent_cycle = cycle;
    lane_queue[lane].push_back('{write: 0, addr: old_line, data: '0, tag: NEW_READ_TAG, cycle: committed_cycle});
    lane_queue[lane].push_back('{write: 1, addr: new_line, data: new_word, tag: NEW_WRITE_TAG, cycle: committed_cycle});
    taken_cycle = -1;
    for (int i = 0; i < 200; i++) begin
      cycles(1);
      if (taken_cycle < 0 && lane_taken[lane] >= 2)
        taken_cycle = cycle;
    end
    advance(3000, applied);
    waited = 0;
    while (waited < 600 && !(remote_answered[lane][NEW_READ_TAG] && remote_answered[lane][NEW_WRITE_TAG])) begin
      cycles(1);
      waited++;
    end

    // The new session
    if (taken_cycle < 0)
      fail($sformatf("link_held_write lane %0d: the read and the write of committed cycle %0d sent at cycle %0d, 30 cycles after the link reset, were not both taken before the advance 200 cycles later",
                     lane, old_cycle, sent_cycle));
    else if (taken_cycle - sent_cycle > TAKE_LIMIT)
      fail($sformatf("link_held_write lane %0d: the read and the write of the new session were taken %0d cycles after they were sent, more than %0d",
                     lane, taken_cycle - sent_cycle, TAKE_LIMIT));
    if (!applied)
      fail($sformatf("link_held_write lane %0d: advance not applied within 3000 cycles", lane));
    if (!remote_answered[lane][NEW_READ_TAG])
      fail($sformatf("link_held_write lane %0d: read of line %03h not answered", lane, old_line));
    else if (remote_error[lane][NEW_READ_TAG] || remote_word[lane][NEW_READ_TAG] != 0)
      fail($sformatf("link_held_write lane %0d: read of line %03h returns %014h with error %0d, expected 00000000000000, because the write of cycle %0d that waited at the link reset is discarded",
                     lane, old_line, remote_word[lane][NEW_READ_TAG], remote_error[lane][NEW_READ_TAG], old_cycle + 1));
    if (!remote_answered[lane][NEW_WRITE_TAG])
      fail($sformatf("link_held_write lane %0d: write of line %03h not answered", lane, new_line));
    else if (remote_error[lane][NEW_WRITE_TAG])
      fail($sformatf("link_held_write lane %0d: write of line %03h in committed cycle %0d answered with an error",
                     lane, new_line, old_cycle));

    // Lines after the advance
    local_read(old_line, READ_TAG, read_taken);
    wait_local(READ_TAG, 200);
    if (!local_answered[READ_TAG])
      fail($sformatf("link_held_write lane %0d: local read of line %03h not answered", lane, old_line));
    else if (local_word[READ_TAG] != 0)
      fail($sformatf("link_held_write lane %0d: after the advance a local read of line %03h returns %014h%0s, expected 00000000000000, because the write of cycle %0d that waited at the link reset is discarded",
                     lane, old_line, local_word[READ_TAG], local_word[READ_TAG] == old_word ? ", that write's word" : "",
                     old_cycle + 1));
    local_read(new_line, CHECK_TAG, read_taken);
    wait_local(CHECK_TAG, 200);
    if (!local_answered[CHECK_TAG])
      fail($sformatf("link_held_write lane %0d: local read of line %03h not answered", lane, new_line));
    else if (local_word[CHECK_TAG] != new_word)
      fail($sformatf("link_held_write lane %0d: after the advance a local read of line %03h returns %014h, expected %014h of the new session's write",
                     lane, new_line, local_word[CHECK_TAG], new_word));
    $display("[%0d] link_held_write lane %0d: new accesses %0s, old line reads %014h, new line reads %014h", cycle,
             lane, taken_cycle < 0 ? "not taken before the advance" :
             $sformatf("taken %0d cycles after they were sent", taken_cycle - sent_cycle),
             local_word[READ_TAG], local_word[CHECK_TAG]);
  endtask

  // SQUASHED WRITE HELD BY R9
  // Channel 0's committed-cycle write W waits for response credit that its partner never returns. A local read of
  // bank 5 waits for W (R9), and a local write Y of bank 5 waits behind that read, with own stamp 1. The run-ahead
  // cycle is then squashed over and over until stamp 1 is the run-ahead stamp again, and only then is the credit
  // returned, so Y reaches T4 under a run-ahead stamp equal to its own. Y belongs to a squashed cycle and must never
  // be written.
  localparam logic [ADDR_W-1:0] HELD_WRITE_LINE = {8'd200, 3'd5};
  localparam logic [ADDR_W-1:0] WAITING_READ_LINE = {8'd201, 3'd5};
  localparam logic [ADDR_W-1:0] SQUASHED_LINE = {8'd202, 3'd5};
  localparam logic [ADDR_W-1:0] CONFLICT_LINE = {8'd100, 3'd3};
  localparam logic [ADDR_W-1:0] PROBE_LINE = {8'd50, 3'd6};
  localparam logic [7:0] WAITING_READ_TAG = 8'hB0;
  localparam logic [7:0] SQUASHED_TAG = 8'hB1;
  localparam logic [7:0] PROBE_TAG = 8'hB2;
  localparam logic [7:0] CONFLICT_TAG = 8'hB3;
  localparam logic [7:0] FIRST_RUNAHEAD = 8'd1;    // runahead_stamp at the end of the initialization pass
  localparam int SQUASH_LOOP_LIMIT = 40000;

  task automatic squash_held_write();
    int                fill;
    int                rounds;
    int                lane;
    int                waited;
    logic              wrapped;
    logic              applied;
    logic [DATA_W-1:0] held_word;
    logic [DATA_W-1:0] squashed_word;
    longint            read_taken;
    longint            squashed_taken;
    longint            loop_start;
    longint            release_cycle;

    measure_fill(0, fill);
    restart();
    lane_hold[0] = 1;
    send_reads(0, 0, fill);
    wait_taken(0, fill, 400);
    cycles(64);
    held_word = {$urandom, $urandom} | 56'h1;
    lane_queue[0].push_back('{write: 1, addr: HELD_WRITE_LINE, data: held_word, tag: fill, cycle: committed_cycle});
    wait_taken(0, fill + 1, 400);
    if (lane_taken[0] < fill + 1) begin
      fail($sformatf("squash_held_write: lane 0 write of line %03h not taken", HELD_WRITE_LINE));
      return;
    end
    cycles(16);

    squashed_word = {$urandom, $urandom} | 56'h1;
    local_access(0, WAITING_READ_LINE, '0, WAITING_READ_TAG, 1000, read_taken);
    local_access(1, SQUASHED_LINE, squashed_word, SQUASHED_TAG, 1000, squashed_taken);
    if (read_taken < 0 || squashed_taken < 0) begin
      fail("squash_held_write: local read or write of bank 5 not taken");
      return;
    end

    // Squashes until a local write shows stamp 1 as the run-ahead stamp again. Each round writes the probe line,
    // whose response carries the write's own stamp, reads the conflict line and has lanes 1 to 3 in turn write it.
    rounds = 0;
    wrapped = 0;
    lane = 1;
    loop_start = cycle;
    while (!wrapped && cycle - loop_start < SQUASH_LOOP_LIMIT) begin
      longint probe_taken;
      longint conflict_taken;
      int     squashes_before;

      local_access(1, PROBE_LINE, {$urandom, $urandom}, PROBE_TAG, 10000, probe_taken);
      if (probe_taken < 0)
        break;
      local_access(0, CONFLICT_LINE, '0, CONFLICT_TAG, 10000, conflict_taken);
      if (conflict_taken < 0)
        break;
      wait_local(PROBE_TAG, 200);
      wait_local(CONFLICT_TAG, 200);
      if (!local_answered[PROBE_TAG] || !local_answered[CONFLICT_TAG]) begin
        fail("squash_held_write: local access of banks 3 and 6 not answered within 200 cycles");
        return;
      end
      if (rounds > 0 && local_stamp[PROBE_TAG] == FIRST_RUNAHEAD) begin
        wrapped = 1;
      end else begin
        squashes_before = squashes;
        lane_queue[lane].push_back('{write: 1, addr: CONFLICT_LINE, data: {$urandom, $urandom}, tag: -1,
                                     cycle: committed_cycle});
        lane = lane % 3 + 1;
        waited = 0;
        while (squashes == squashes_before && waited < 300) begin
          cycles(1);
          waited++;
        end
        if (squashes > squashes_before)
          rounds++;
      end
    end
    $display("[%0d] squash_held_write: %0d squashes in %0d cycles, %0s", cycle, rounds, cycle - loop_start,
             wrapped ? "stamp 1 is the run-ahead stamp again" : "stamp 1 did not return as the run-ahead stamp");

    // The credit returned
    release_cycle = cycle;
    lane_hold[0] = 0;
    waited = 0;
    while (waited < 4000 && !(lane_answered[0] >= fill + 1 && local_answered[WAITING_READ_TAG] &&
                              local_answered[SQUASHED_TAG])) begin
      cycles(1);
      waited++;
    end
    if (waited >= 4000) begin
      fail($sformatf("squash_held_write: %0d of %0d lane 0 accesses, the read of line %03h and the write of line %03h not all answered 4000 cycles after the release",
                     lane_answered[0], fill + 1, WAITING_READ_LINE, SQUASHED_LINE));
      return;
    end
    if (remote_error[0][fill])
      fail($sformatf("squash_held_write: lane 0 write of line %03h answered with an error", HELD_WRITE_LINE));
    if (local_error[SQUASHED_TAG] || local_stamp[SQUASHED_TAG] != FIRST_RUNAHEAD)
      fail($sformatf("squash_held_write: local write of line %03h answered with stamp %0d and error %0d, expected its own stamp %0d",
                     SQUASHED_LINE, local_stamp[SQUASHED_TAG], local_error[SQUASHED_TAG], FIRST_RUNAHEAD));

    // The advance, then the squashed write's line
    advance(4000, applied);
    if (!applied)
      fail("squash_held_write: advance not applied within 4000 cycles");
    local_read(SQUASHED_LINE, READ_TAG, read_taken);
    wait_local(READ_TAG, 200);
    if (!local_answered[READ_TAG])
      fail($sformatf("squash_held_write: local read of line %03h not answered", SQUASHED_LINE));
    else if (local_word[READ_TAG] != 0)
      fail($sformatf("squash_held_write: after the advance a local read of line %03h returns %014h%0s, expected 00000000000000; that write, taken at edge %0d with own stamp %0d and answered at edge %0d after %0d squashes, belongs to a squashed cycle",
                     SQUASHED_LINE, local_word[READ_TAG], local_word[READ_TAG] == squashed_word ?
                     ", the word of the local write" : "", squashed_taken, FIRST_RUNAHEAD,
                     local_answer_cycle[SQUASHED_TAG], rounds));
    $display("[%0d] squash_held_write: write of line %03h answered %0d cycles after its take and %0d after the release; the line then reads %014h",
             cycle, SQUASHED_LINE, local_answer_cycle[SQUASHED_TAG] - squashed_taken,
             local_answer_cycle[SQUASHED_TAG] - release_cycle, local_word[READ_TAG]);
  endtask

  // SQUASH ENTRIES
  // No emulated cycle is closed in either form, so the port may close only for a full local request queue and in
  // the cycles around each squash, never for stamps or squash entries. The workload of the locked bench offers the
  // same rates, with half writes and random banks, and takes all but one of 4,000 local accesses, and a squash costs
  // the lf_squash cycle. With about 100 squashes at a few cycles each the port is closed for about 3% of the window,
  // so we fail below 0.9 accesses a cycle. The sparse form makes one squash every 1,200 to 2,000 cycles, about 10 in
  // the window, on lines that random traffic never hits, so we allow 1% of the window (164 cycles).
  // SQUASHED STAMPS TAKEN AGAIN BY A RELABEL
  // One emulated cycle is squashed again and again with no advance, so every pass starts with a relabel and the
  // allocations wrap round the 256 stamps, most of them squashed earlier. After each squash a committed-cycle write
  // puts a new word into a check line of every bank, whose next slot then carries the committed stamp, and a local
  // read of each line must return its word.
  localparam logic [7:0] WRAP_CHECK_ROW = 8'd60;
  localparam logic [7:0] WRAP_WRITE_TAG = 8'h50;   // and the seven after it
  localparam logic [7:0] WRAP_READ_TAG = 8'hB8;    // and the seven after it
  localparam int WRAP_SQUASHES = 600;
  localparam int WRAP_LOOP_LIMIT = 200000;

  task automatic squash_relabel_wrap();
    int                rounds;
    int                lane;
    int                waited;
    int                squashes_before;
    logic              answered;
    longint            taken;
    longint            loop_start;
    logic [DATA_W-1:0] word[BANKS];

    restart();
    rounds = 0;
    lane = 1;
    loop_start = cycle;
    while (rounds < WRAP_SQUASHES && cycle - loop_start < WRAP_LOOP_LIMIT && errors == 0) begin
      // A local read puts the conflict line into the run-ahead signature, and a remote write of it squashes
      local_access(0, CONFLICT_LINE, '0, CONFLICT_TAG, 10000, taken);
      if (taken < 0)
        break;
      wait_local(CONFLICT_TAG, 200);
      squashes_before = squashes;
      lane_queue[lane].push_back('{write: 1, addr: CONFLICT_LINE, data: {$urandom, $urandom}, tag: -1,
                                   cycle: committed_cycle});
      lane = lane % 3 + 1;
      waited = 0;
      while (squashes == squashes_before && waited < 300) begin
        cycles(1);
        waited++;
      end
      if (squashes > squashes_before)
        rounds++;

      // Committed-cycle writes of the check lines, then a local read of each
      for (int b = 0; b < BANKS; b++) begin
        word[b] = {$urandom, $urandom} | 56'h1;
        remote_answered[0][WRAP_WRITE_TAG + b] = 0;
        lane_queue[0].push_back('{write: 1, addr: {WRAP_CHECK_ROW, 3'(b)}, data: word[b], tag: WRAP_WRITE_TAG + b,
                                  cycle: committed_cycle});
      end
      waited = 0;
      do begin
        cycles(1);
        waited++;
        answered = 1;
        for (int b = 0; b < BANKS; b++)
          answered &= remote_answered[0][WRAP_WRITE_TAG + b];
      end while (!answered && waited < 400);
      if (!answered) begin
        fail($sformatf("squash_relabel_wrap: lane 0 writes of row %0d not answered within 400 cycles", WRAP_CHECK_ROW));
        return;
      end
      for (int b = 0; b < BANKS; b++) begin
        local_access(0, {WRAP_CHECK_ROW, 3'(b)}, '0, WRAP_READ_TAG + b, 10000, taken);
        if (taken < 0)
          break;
      end
      for (int b = 0; b < BANKS; b++) begin
        wait_local(WRAP_READ_TAG + b, 200);
        if (!local_answered[WRAP_READ_TAG + b])
          fail($sformatf("squash_relabel_wrap: local read of line %03h not answered within 200 cycles",
                         {WRAP_CHECK_ROW, 3'(b)}));
        else if (local_error[WRAP_READ_TAG + b] || local_word[WRAP_READ_TAG + b] != word[b])
          fail($sformatf("squash_relabel_wrap: after %0d squashes, local read of line %03h returns %014h (error %0d, stamp %0d), expected the committed write's %014h (stamp %0d)",
                         rounds, {WRAP_CHECK_ROW, 3'(b)}, local_word[WRAP_READ_TAG + b],
                         local_error[WRAP_READ_TAG + b], local_stamp[WRAP_READ_TAG + b], word[b],
                         remote_stamp[0][WRAP_WRITE_TAG + b]));
      end
    end
    $display("[%0d] squash_relabel_wrap: %0d squashes in %0d cycles", cycle, rounds, cycle - loop_start);
    if (rounds < WRAP_SQUASHES)
      fail($sformatf("squash_relabel_wrap: %0d squashes, expected %0d", rounds, WRAP_SQUASHES));
    drain("squash_relabel_wrap", 3000);
  endtask

  localparam int ENTRY_WINDOW = 16384;
  localparam real MIN_TAKE_RATE = 0.9;
  localparam int MAX_SPARSE_CLOSED = ENTRY_WINDOW / 100;
  localparam logic [ADDR_W-1:0] SPARSE_LINE = {8'd255, 3'd7};
  localparam logic [7:0] SPARSE_TAG = 8'hC0;

  task automatic squash_entries(logic sparse);
    string  name;
    int     taken_before;
    int     squashes_before;
    int     lane;
    real    rate;
    longint window_end;
    longint last;

    name = sparse ? "squash_entries_sparse" : "squash_entries";
    restart();
    remote_upper = sparse;
    local_lower = sparse;
    avoid_hash1 = sparse ? int'(hash1(SPARSE_LINE)) : -1;
    for (int k = 0; k < CHANNELS; k++)
      lane_traffic[k] = 1;
    local_stream = 1;
    cycles(200);

    taken_before = local_taken;
    squashes_before = squashes;
    closed_cycles = 0;
    measuring = 1;
    window_end = cycle + ENTRY_WINDOW;
    if (sparse) begin
      // A local read of the line, then after 1,200 to 2,000 cycles a committed-cycle write of it from one lane
      lane = 0;
      last = cycle;
      while (cycle < window_end) begin
        int squashes_at_write;
        int waited;
        longint due;
        local_answered[SPARSE_TAG] = 0;
        local_directed.push_back('{write: 0, addr: SPARSE_LINE, data: '0, tag: SPARSE_TAG, cycle: 8'd0});
        due = last + $urandom_range(2000, 1200);
        while ((cycle < due || !local_answered[SPARSE_TAG]) && cycle < window_end)
          cycles(1);
        if (cycle >= window_end)
          break;
        squashes_at_write = squashes;
        lane_queue[lane].push_back('{write: 1, addr: SPARSE_LINE, data: {$urandom, $urandom}, tag: -1,
                                     cycle: committed_cycle});
        lane = (lane + 1) % CHANNELS;
        waited = 0;
        while (squashes == squashes_at_write && waited < 300) begin
          cycles(1);
          waited++;
        end
        if (squashes == squashes_at_write)
          fail($sformatf("%s: committed-cycle write of line %03h after a local read of it brought no squash within 300 cycles",
                         name, SPARSE_LINE));
        last = cycle;
      end
    end else begin
      cycles(ENTRY_WINDOW);
    end
    measuring = 0;
    rate = real'(local_taken - taken_before) / real'(ENTRY_WINDOW);

    for (int k = 0; k < CHANNELS; k++)
      lane_traffic[k] = 0;
    local_stream = 0;
    drain(name, 3000);
    $display("[%0d] %s: %0d local accesses taken in %0d cycles (%.3f a cycle), lf_req_ready low in %0d cycles, %0d squashes",
             cycle, name, local_taken - taken_before, ENTRY_WINDOW, rate, closed_cycles, squashes - squashes_before);
    if (!sparse && rate < MIN_TAKE_RATE)
      fail($sformatf("%s: the local port took %.3f accesses a cycle over %0d cycles with %0d squashes and no advance, below %.2f; lf_req_ready was low in %0d cycles",
                     name, rate, ENTRY_WINDOW, squashes - squashes_before, MIN_TAKE_RATE, closed_cycles));
    if (sparse && closed_cycles > MAX_SPARSE_CLOSED)
      fail($sformatf("%s: lf_req_ready low in %0d of %0d cycles with %0d squashes and no advance, more than %0d",
                     name, closed_cycles, ENTRY_WINDOW, squashes - squashes_before, MAX_SPARSE_CLOSED));
    remote_upper = 0;
    local_lower = 0;
    avoid_hash1 = -1;
  endtask

  // SQUASH ENTRIES WITH ADVANCES
  // Every partner sends 200 writes of the committed cycle and then writes of the next one, which wait in its
  // channel-port register, and the cluster advances once the 200 are answered. An emulated cycle then lasts about 900
  // cycles and is squashed about a dozen times, so every pass squashes four or five emulated cycles. Outside a
  // pending advance the port may close for a full local request queue, which needs LOCAL_REQUEST_QUEUE accesses in
  // flight, and for the stamps, but about 110 squashes and 9 advances in 8,192 cycles stay far below the 250 stamps
  // that the scrubber frees in that time. A squash costs at most its lf_squash cycle, so we fail when the port is
  // closed for other reasons in more cycles than there are squashes. Over the cycles without a pending advance the
  // port must also take MIN_TAKE_RATE accesses a cycle, as in squash_entries.
  localparam int ADVANCING_START = 2000;
  localparam int CLUSTER_LIMIT = 10000;

  // Every write of the committed cycle answered, and all of its writes sent while the lanes are busy
  function automatic logic cycle_writes_done();
    for (int k = 0; k < CHANNELS; k++) begin
      if (cycle_writes_answered[k][committed_cycle] < cycle_writes_sent[k][committed_cycle])
        return 0;
      if (lane_traffic[k] && cycle_writes_sent[k][committed_cycle] < CYCLE_WRITES)
        return 0;
    end
    return 1;
  endfunction

  function automatic logic next_cycle_empty();
    for (int k = 0; k < CHANNELS; k++)
      if (lane_traffic[k] || cycle_writes_sent[k][committed_cycle + 8'd1] > 0)
        return 0;
    return 1;
  endfunction

  // The cluster pulses cyc_advance when the partners have finished the committed cycle, and after a pulse waits for
  // lf_req_ready high before the next one. It returns when the lanes are stopped and no write of the next cycle is
  // left.
  task automatic cluster_advances(string name);
    int waited;
    forever begin
      waited = 0;
      while (!cycle_writes_done() && waited < CLUSTER_LIMIT) begin
        cycles(1);
        waited++;
      end
      if (waited >= CLUSTER_LIMIT) begin
        fail($sformatf("%s: writes of committed cycle %0d not all answered within %0d cycles", name,
                       committed_cycle, CLUSTER_LIMIT));
        return;
      end
      if (next_cycle_empty())
        return;

      // One pulse, sampled at advance_edge
      @(posedge clk_core);
      #0.05;
      cyc_advance = 1;
      advance_edge = cycle + 1;
      advance_waiting = 1;
      @(posedge clk_core);
      #0.05;
      cyc_advance = 0;

      waited = 0;
      while (advance_waiting && waited < CLUSTER_LIMIT) begin
        cycles(1);
        waited++;
      end
      if (advance_waiting) begin
        fail($sformatf("%s: advance of committed cycle %0d pulsed at edge %0d neither applied nor cancelled within %0d cycles",
                       name, committed_cycle, advance_edge, CLUSTER_LIMIT));
        return;
      end

      // After either outcome the next pulse waits for lf_req_ready high, which after a cancel is the first access
      // of the replay.
      waited = 0;
      do begin
        @(negedge clk_core);
        waited++;
      end while (!lf_req_ready && waited < CLUSTER_LIMIT);
      if (!lf_req_ready) begin
        fail($sformatf("%s: lf_req_ready low for %0d cycles after the advance pulsed at edge %0d", name,
                       CLUSTER_LIMIT, advance_edge));
        return;
      end
    end
  endtask

  task automatic squash_entries_advancing();
    string  name;
    int     taken_before;
    int     squashes_before;
    int     advances_before;
    int     cancels_before;
    real    rate;
    real    min_rate;

    name = "squash_entries_advancing";
    restart();
    for (int k = 0; k < CHANNELS; k++) begin
      lane_writes_sent[k] = 0;
      for (int c = 0; c < 256; c++) begin
        cycle_writes_sent[k][c] = 0;
        cycle_writes_answered[k][c] = 0;
      end
    end
    next_cycle_answered = 0;
    advancing = 1;
    for (int k = 0; k < CHANNELS; k++)
      lane_traffic[k] = 1;
    local_stream = 1;
    advances_done = 0;
    fork
      begin
        cluster_advances(name);
        advances_done = 1;
      end
    join_none
    while (cycle < init_end_cycle + ADVANCING_START)
      cycles(1);

    // Counted window
    taken_before = local_taken;
    squashes_before = squashes;
    advances_before = advances;
    cancels_before = advance_cancels;
    closed_cycles = 0;
    pending_cycles = 0;
    full_cycles = 0;
    blocked_cycles = 0;
    measuring = 1;
    cycles(ENTRY_WINDOW);
    measuring = 0;
    rate = real'(local_taken - taken_before) / real'(ENTRY_WINDOW);
    min_rate = MIN_TAKE_RATE * real'(ENTRY_WINDOW - pending_cycles) / real'(ENTRY_WINDOW);

    // Lanes stopped, the last cycles advanced, then every access answered
    for (int k = 0; k < CHANNELS; k++)
      lane_traffic[k] = 0;
    local_stream = 0;
    wait (advances_done);
    drain(name, 3000);
    advancing = 0;

    $display("[%0d] %s: %0d squashes, %0d advances (%0d cancelled), %0d local accesses taken in %0d cycles (%.3f a cycle, at least %.3f expected)",
             cycle, name, squashes - squashes_before, advances - advances_before, advance_cancels - cancels_before,
             local_taken - taken_before, ENTRY_WINDOW, rate, min_rate);
    $display("[%0d] %s: lf_req_ready low in %0d cycles, %0d cycles with an advance pending, outside them %0d cycles low with %0d or more local accesses outstanding and %0d with fewer",
             cycle, name, closed_cycles, pending_cycles, full_cycles, LOCAL_REQUEST_QUEUE, blocked_cycles);
    if (blocked_cycles > squashes - squashes_before)
      fail($sformatf("%s: lf_req_ready low in %0d cycles with no advance pending and the local request queue not full, more than the %0d squashes",
                     name, blocked_cycles, squashes - squashes_before));
    if (rate < min_rate)
      fail($sformatf("%s: the local port took %.3f accesses a cycle over %0d cycles with %0d squashes and %0d advances, below %.3f",
                     name, rate, ENTRY_WINDOW, squashes - squashes_before, advances - advances_before, min_rate));
  endtask

  // ONE SQUASHED STAMP TAKEN BY A RELABEL
  // Stamp 178 is squashed as the run-ahead stamp and, one round of allocations later, is the stamp that a relabel
  // gives the committed cycle. Advances make the allocations, since each takes one stamp in a few cycles and leaves
  // no squash for the next pass start to act on. The steps follow the allocation rules from the end of the
  // initialization pass, and each must end before the pass start that acts on it.
  localparam logic [7:0] RELABEL_STAMP = 8'd178;
  localparam logic [7:0] RELABEL_ROW = 8'd61;
  localparam logic [7:0] RELABEL_SQUASH_TAG = 8'h60;
  localparam logic [7:0] RELABEL_WRITE_TAG = 8'h68;   // and the seven after it
  localparam int PASS_CYCLES = 4096;
  localparam int PASS_MARGIN = 64;

  task automatic advance_series(string name, int count);
    logic applied;
    for (int n = 0; n < count; n++) begin
      advance(200, applied);
      if (!applied) begin
        fail($sformatf("%s: advance %0d of %0d not applied within 200 cycles", name, n + 1, count));
        return;
      end
    end
  endtask

  // A local read of the conflict line and a committed-cycle write of it from lane 1, whose response gives the
  // committed stamp at its T4
  task automatic squash_once(string name, logic [7:0] committed_stamp);
    int     waited;
    int     squashes_before;
    longint taken;

    local_access(0, CONFLICT_LINE, '0, CONFLICT_TAG, 1000, taken);
    wait_local(CONFLICT_TAG, 200);
    if (taken < 0 || !local_answered[CONFLICT_TAG]) begin
      fail($sformatf("%s: local read of line %03h not taken and answered", name, CONFLICT_LINE));
      return;
    end
    squashes_before = squashes;
    remote_answered[1][RELABEL_SQUASH_TAG] = 0;
    lane_queue[1].push_back('{write: 1, addr: CONFLICT_LINE, data: {$urandom, $urandom}, tag: RELABEL_SQUASH_TAG,
                              cycle: committed_cycle});
    waited = 0;
    while ((squashes == squashes_before || !remote_answered[1][RELABEL_SQUASH_TAG]) && waited < 400) begin
      cycles(1);
      waited++;
    end
    if (squashes == squashes_before)
      fail($sformatf("%s: committed-cycle write of line %03h after a local read of it brought no squash", name,
                     CONFLICT_LINE));
    else if (!remote_answered[1][RELABEL_SQUASH_TAG])
      fail($sformatf("%s: lane 1 write of line %03h not answered", name, CONFLICT_LINE));
    else if (remote_error[1][RELABEL_SQUASH_TAG] || remote_stamp[1][RELABEL_SQUASH_TAG] != committed_stamp)
      fail($sformatf("%s: lane 1 write of line %03h answered with stamp %0d and error %0d, expected committed stamp %0d",
                     name, CONFLICT_LINE, remote_stamp[1][RELABEL_SQUASH_TAG], remote_error[1][RELABEL_SQUASH_TAG],
                     committed_stamp));
  endtask

  task automatic until_pass(string name, longint first_start, int pass);
    if (cycle >= first_start + longint'(pass) * PASS_CYCLES)
      fail($sformatf("%s: step before pass %0d ended at cycle %0d, after the pass start at edge %0d", name, pass,
                     cycle, first_start + longint'(pass) * PASS_CYCLES));
    while (cycle < first_start + longint'(pass) * PASS_CYCLES + PASS_MARGIN)
      cycles(1);
  endtask

  task automatic squash_relabel_stamp();
    string             name;
    longint            first_start;
    longint            taken;
    int                waited;
    int                read_back;
    logic              answered;
    logic [DATA_W-1:0] word[BANKS];

    name = "squash_relabel_stamp";
    restart();
    first_start = init_end_cycle + 1;

    // 177 advances in pass 0 make stamp 178 the run-ahead stamp, and a squash sets its bit
    advance_series(name, int'(RELABEL_STAMP) - 1);
    squash_once(name, RELABEL_STAMP - 8'd1);

    // The relabel at the start of pass 1 takes stamp 180, and 73 advances take the stamps up to 253
    until_pass(name, first_start, 1);
    advance_series(name, 73);

    // In pass 2 floor_stamp is 179, so 179 advances take the stamps round to 176, and a squash leaves 178 next
    until_pass(name, first_start, 2);
    advance_series(name, 179);
    squash_once(name, RELABEL_STAMP - 8'd3);

    // The relabel at the start of pass 3 takes stamp 178. Committed-cycle writes of a line of every bank, then
    // local reads of them.
    until_pass(name, first_start, 3);
    for (int b = 0; b < BANKS; b++) begin
      word[b] = {$urandom, $urandom} | 56'h1;
      remote_answered[0][RELABEL_WRITE_TAG + b] = 0;
      lane_queue[0].push_back('{write: 1, addr: {RELABEL_ROW, 3'(b)}, data: word[b], tag: RELABEL_WRITE_TAG + b,
                                cycle: committed_cycle});
    end
    waited = 0;
    do begin
      cycles(1);
      waited++;
      answered = 1;
      for (int b = 0; b < BANKS; b++)
        answered &= remote_answered[0][RELABEL_WRITE_TAG + b];
    end while (!answered && waited < 400);
    for (int b = 0; b < BANKS; b++)
      if (!remote_answered[0][RELABEL_WRITE_TAG + b])
        fail($sformatf("%s: lane 0 write of line %03h not answered within 400 cycles", name, {RELABEL_ROW, 3'(b)}));
      else if (remote_error[0][RELABEL_WRITE_TAG + b] || remote_stamp[0][RELABEL_WRITE_TAG + b] != RELABEL_STAMP)
        fail($sformatf("%s: lane 0 write of line %03h answered with stamp %0d and error %0d, expected the relabel's committed stamp %0d",
                       name, {RELABEL_ROW, 3'(b)}, remote_stamp[0][RELABEL_WRITE_TAG + b],
                       remote_error[0][RELABEL_WRITE_TAG + b], RELABEL_STAMP));
    for (int b = 0; b < BANKS; b++)
      local_access(0, {RELABEL_ROW, 3'(b)}, '0, WRAP_READ_TAG + b, 1000, taken);
    read_back = 0;
    for (int b = 0; b < BANKS; b++) begin
      wait_local(WRAP_READ_TAG + b, 200);
      if (!local_answered[WRAP_READ_TAG + b])
        fail($sformatf("%s: local read of line %03h not answered within 200 cycles", name, {RELABEL_ROW, 3'(b)}));
      else if (local_error[WRAP_READ_TAG + b] || local_word[WRAP_READ_TAG + b] != word[b])
        fail($sformatf("%s: local read of line %03h returns %014h (error %0d, stamp %0d), expected %014h of the committed-cycle write answered with stamp %0d",
                       name, {RELABEL_ROW, 3'(b)}, local_word[WRAP_READ_TAG + b], local_error[WRAP_READ_TAG + b],
                       local_stamp[WRAP_READ_TAG + b], word[b], RELABEL_STAMP));
      else
        read_back++;
    end
    $display("[%0d] %s: %0d squashes, committed cycle %0d, relabel to stamp %0d at edge %0d; %0d of %0d lines read back",
             cycle, name, squashes, committed_cycle, RELABEL_STAMP, first_start + 3 * PASS_CYCLES, read_back, BANKS);
    drain(name, 3000);
  endtask

  // SQUASH NOTICES IN EVERY PHASE
  // Lane k is reset for 16 + k cycles, so the four quarter periods start on four different core edges. Each round
  // applies an advance and then squashes the new run-ahead cycle with a write from the next lane, so no two squashes
  // in a row carry one emulated cycle. A squash edge falls at a fixed phase of the writing lane's quarter period, or
  // half a period later when a read goes ahead of the write in its PHY word, and the lane offsets carry it into every
  // phase of the other lanes. Each round allocates two stamps, and the rounds stay below the stamps that the scrubber
  // frees in their time.
  localparam int PHASE_ROUNDS = 48;
  localparam int RESET_ROUNDS = 48;
  localparam int RESET_DELAY = 20;
  localparam int WRITE_DELAY_MAX = 48;
  localparam logic [ADDR_W-1:0] PHASE_READ_LINE = {8'd40, 3'd2};

  logic        reset_done;                  // the link reset of the round has ended

  task automatic squash_notice_phases();
    string  name;
    int     rounds;
    int     reset_rounds;
    int     reset_windows[4];               // before the reset, up to k + 3, the next two quarter periods, later
    int     waited;
    int     missing;
    int     squashes_before;
    int     checked_before;
    int     checked;
    int     phases[CHANNELS][4];
    int     lost_before;
    logic [CYCLE_W-1:0] first_cycle;
    logic   applied;
    longint taken;

    name = "squash_notice_phases";
    restart();

    // Lane offsets
    @(posedge clk_core);
    #0.05;
    link_rst_n = '0;
    cycles(LINK_RESET_CYCLES - 1);
    for (int k = 0; k < CHANNELS; k++) begin
      cycles(1);
      #0.05;
      link_rst_n[k] = 1;
    end
    for (int k = 0; k < CHANNELS; k++)
      wait_up(k, 200);
    cycles(NOTICE_LIMIT);

    for (int k = 0; k < CHANNELS; k++)
      for (int p = 0; p < 4; p++)
        squash_phase[k][p] = 0;
    squashes_before = squashes;
    checked_before = notices_checked;
    first_cycle = committed_cycle + 8'd2;
    rounds = 0;
    while (rounds < PHASE_ROUNDS) begin
      int lane;
      lane = rounds % CHANNELS;
      advance(200, applied);
      if (!applied) begin
        fail($sformatf("%s: advance of committed cycle %0d not applied within 200 cycles", name, committed_cycle));
        break;
      end
      local_access(0, CONFLICT_LINE, '0, CONFLICT_TAG, 1000, taken);
      wait_local(CONFLICT_TAG, 200);
      if (taken < 0 || !local_answered[CONFLICT_TAG]) begin
        fail($sformatf("%s: local read of line %03h not taken and answered", name, CONFLICT_LINE));
        break;
      end

      // The squashing write, in flit 0 or flit 1
      cycles($urandom_range(7));
      if ($urandom_range(1))
        lane_queue[lane].push_back('{write: 0, addr: PHASE_READ_LINE, data: '0, tag: -1, cycle: committed_cycle});
      lane_queue[lane].push_back('{write: 1, addr: CONFLICT_LINE, data: {$urandom, $urandom}, tag: -1,
                                   cycle: committed_cycle});
      waited = 0;
      while (squashes == squashes_before + rounds && waited < 300) begin
        cycles(1);
        waited++;
      end
      if (squashes == squashes_before + rounds) begin
        fail($sformatf("%s: lane %0d write of line %03h in committed cycle %0d brought no squash within 300 cycles",
                       name, lane, CONFLICT_LINE, committed_cycle));
        break;
      end
      rounds++;

      // Every lane's notice, before the next advance
      waited = 0;
      do begin
        cycles(1);
        waited++;
        missing = 0;
        for (int k = 0; k < CHANNELS; k++)
          missing += notice_expected[k].size();
      end while (missing > 0 && waited <= NOTICE_LIMIT);
    end
    checked = notices_checked - checked_before;
    phases = squash_phase;
    $display("[%0d] %s: %0d squashes of emulated cycles %0d to %0d, %0d notices checked", cycle, name, rounds,
             first_cycle, committed_cycle + 8'd1, checked);

    // Link resets around the squash. The reset starts RESET_DELAY cycles into the round and the write is sent 0 to
    // WRITE_DELAY_MAX cycles into it, about 11 cycles before its squash edge, so the squash edge falls before the
    // reset, inside it, in the first two quarter periods after k + 3 or later.
    reset_rounds = 0;
    reset_windows = '{0, 0, 0, 0};
    lost_before = notices_lost;
    for (int n = 0; n < RESET_ROUNDS && rounds == PHASE_ROUNDS; n++) begin
      int     lane;
      int     target;
      int     length;
      int     squashes_at_write;
      longint squash_edge;
      longint release_edge;
      lane = n % CHANNELS;
      target = (lane + 1 + (n / CHANNELS) % (CHANNELS - 1)) % CHANNELS;
      length = LINK_RESET_CYCLES + $urandom_range(3);
      advance(200, applied);
      if (!applied) begin
        fail($sformatf("%s: advance of committed cycle %0d not applied within 200 cycles", name, committed_cycle));
        break;
      end
      local_access(0, CONFLICT_LINE, '0, CONFLICT_TAG, 1000, taken);
      wait_local(CONFLICT_TAG, 200);

      reset_done = 0;
      fork
        automatic int reset_lane = target;
        automatic int reset_length = length;
        begin
          cycles(RESET_DELAY);
          link_reset(reset_lane, reset_length);
          reset_done = 1;
        end
      join_none
      cycles($urandom_range(WRITE_DELAY_MAX));
      squashes_at_write = squashes;
      lane_queue[lane].push_back('{write: 1, addr: CONFLICT_LINE, data: {$urandom, $urandom}, tag: -1,
                                   cycle: committed_cycle});
      waited = 0;
      while (squashes == squashes_at_write && waited < 300) begin
        cycles(1);
        waited++;
      end
      squash_edge = last_squash_cycle;
      wait (reset_done);
      wait_up(target, 200);
      cycles(NOTICE_LIMIT + 1);
      if (squashes == squashes_at_write) begin
        fail($sformatf("%s: lane %0d write of line %03h in committed cycle %0d brought no squash within 300 cycles",
                       name, lane, CONFLICT_LINE, committed_cycle));
        break;
      end

      // Where the squash edge fell on the reset lane
      release_edge = link_release[target];
      if (squash_edge < release_edge - length - 1)
        reset_windows[0]++;
      else if (squash_edge <= release_edge + 3)
        reset_windows[1]++;
      else if (squash_edge <= release_edge + 11)
        reset_windows[2]++;
      else
        reset_windows[3]++;
      reset_rounds++;
    end
    drain(name, 3000);

    // Results
    for (int k = 0; k < CHANNELS; k++)
      $display("[%0d] %s: lane %0d squash edges by phase %0d %0d %0d %0d", cycle, name, k, phases[k][0],
               phases[k][1], phases[k][2], phases[k][3]);
    $display("[%0d] %s: %0d squashes beside a link reset, of them %0d before it, %0d from it to k + 3, %0d from k + 4 to k + 11, %0d later; %0d notices lost",
             cycle, name, reset_rounds, reset_windows[0], reset_windows[1], reset_windows[2], reset_windows[3],
             notices_lost - lost_before);
    $display("FIGURE notices_checked %0d", checked);

    // Squash edges in each phase on the lane with the fewest
    for (int p = 0; p < 4; p++) begin
      int fewest;
      fewest = phases[0][p];
      for (int k = 1; k < CHANNELS; k++)
        fewest = (phases[k][p] < fewest) ? phases[k][p] : fewest;
      $display("FIGURE squash_phase_%0d %0d", p, fewest);
    end

    if (rounds < PHASE_ROUNDS || reset_rounds < RESET_ROUNDS) begin
      fail($sformatf("%s: %0d and %0d rounds, expected %0d and %0d", name, rounds, reset_rounds, PHASE_ROUNDS,
                     RESET_ROUNDS));
      return;
    end
    if (checked != rounds * CHANNELS)
      fail($sformatf("%s: %0d notices checked for %0d squashes on %0d lanes", name, checked, rounds, CHANNELS));
    for (int k = 0; k < CHANNELS; k++)
      for (int p = 0; p < 4; p++)
        if (phases[k][p] == 0)
          fail($sformatf("%s: no squash edge in phase %0d of lane %0d's quarter period", name, p, k));
    if (reset_windows[0] == 0 || reset_windows[1] == 0 || reset_windows[2] == 0)
      fail($sformatf("%s: squash edges before a link reset, from it to k + 3 and from k + 4 to k + 11: %0d, %0d and %0d, none may be 0",
                     name, reset_windows[0], reset_windows[1], reset_windows[2]));
  endtask

  // RUN
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("lanes=%h", lane_list));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    for (int t = 0; t < 256; t++) begin
      local_outstanding[t] = 0;
      local_answered[t] = 0;
    end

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
      $display("%0d cases with both writes taken before the read, %0d of them with the read held until the release",
               cases_ordered, cases_held);
    end else if (test == "link_two_resets") begin
      two_resets_waiting_write();
      for (int round = 0; round < 3; round++)
        two_resets_traffic(16);
    end else if (test == "link_held_write") begin
      restart();
      for (int lane = 0; lane < CHANNELS; lane++)
        if (lane_list[lane])
          held_write_link_reset(lane);
    end else if (test == "squash_held_write") begin
      cycle_limit = 100000;
      squash_held_write();
    end else if (test == "squash_entries") begin
      squash_entries(0);
    end else if (test == "squash_entries_sparse") begin
      squash_entries(1);
    end else if (test == "squash_entries_advancing") begin
      squash_entries_advancing();
    end else if (test == "squash_relabel_wrap") begin
      cycle_limit = 250000;
      squash_relabel_wrap();
    end else if (test == "squash_relabel_stamp") begin
      squash_relabel_stamp();
    end else if (test == "squash_notice_phases") begin
      squash_notice_phases();
    end else begin
      fail($sformatf("unknown test %s", test));
    end

    // The last notices
    cycles(NOTICE_LIMIT + 1);
    begin
      int total[4];
      total = '{0, 0, 0, 0};
      for (int k = 0; k < CHANNELS; k++)
        for (int p = 0; p < 4; p++)
          total[p] += squash_phase[k][p];
      $display("[%0d] squash notices: %0d checked, %0d merged into a later one, %0d lost at a reset; squash edges by phase on all lanes %0d %0d %0d %0d",
               cycle, notices_checked, notices_merged, notices_lost, total[0], total[1], total[2], total[3]);
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish(0);
  end

endmodule
