// Design memory of one emulation-processor cluster: four link channels, eight bank pairs and the replay control.
module vmb_top
  import vmb_pkg::*;
(
  // CLOCK, RESET, TEST
  input  logic                  clk_core,
  input  logic                  clk_scan,
  input  logic                  rst_core_n,
  input  logic [CHANNELS-1:0]   link_rst_n,
  input  logic                  scan_mode,
  input  logic                  scan_en,
  input  logic [SCAN_PORTS-1:0] scan_in,
  output logic [SCAN_PORTS-1:0] scan_out,

  // LOCAL FABRIC PORT
  input  logic                  lf_req_valid,
  output logic                  lf_req_ready,
  input  logic [127:0]          lf_req_data,
  output logic                  lf_rsp_valid,
  input  logic                  lf_rsp_ready,
  output logic [127:0]          lf_rsp_data,
  output logic                  lf_squash,

  // CYCLE ADVANCE
  input  logic                  cyc_advance,

  // PHY LANES
  input  logic [PHY_W-1:0]      ch0_phy_rx_data,
  input  logic                  ch0_phy_rx_valid,
  output logic [PHY_W-1:0]      ch0_phy_tx_data,
  output logic                  ch0_phy_tx_valid,
  output logic                  ch0_phy_clk,

  input  logic [PHY_W-1:0]      ch1_phy_rx_data,
  input  logic                  ch1_phy_rx_valid,
  output logic [PHY_W-1:0]      ch1_phy_tx_data,
  output logic                  ch1_phy_tx_valid,
  output logic                  ch1_phy_clk,

  input  logic [PHY_W-1:0]      ch2_phy_rx_data,
  input  logic                  ch2_phy_rx_valid,
  output logic [PHY_W-1:0]      ch2_phy_tx_data,
  output logic                  ch2_phy_tx_valid,
  output logic                  ch2_phy_clk,

  input  logic [PHY_W-1:0]      ch3_phy_rx_data,
  input  logic                  ch3_phy_rx_valid,
  output logic [PHY_W-1:0]      ch3_phy_tx_data,
  output logic                  ch3_phy_tx_valid,
  output logic                  ch3_phy_clk
);

  logic clk_tree;
  logic rst_core_sync_n;

  // CHANNEL PORTS
  logic [CHANNELS-1:0]              ch_req_valid;
  logic [CHANNELS-1:0]              ch_req_ready;
  logic [CHANNELS-1:0]              ch_req_write;
  logic [CHANNELS-1:0][ADDR_W-1:0]  ch_req_addr;
  logic [CHANNELS-1:0][DATA_W-1:0]  ch_req_data;
  logic [CHANNELS-1:0][CYCLE_W-1:0] ch_req_cycle;
  logic [CHANNELS-1:0][TAG_W-1:0]   ch_req_tag;
  logic [CHANNELS-1:0]              ch_req_epoch;
  logic [CHANNELS-1:0]              ch_rsp_valid;
  logic [CHANNELS-1:0]              ch_rsp_ready;
  logic [CHANNELS-1:0][DATA_W-1:0]  ch_rsp_data;
  logic [CHANNELS-1:0][STAMP_W-1:0] ch_rsp_stamp;
  logic [CHANNELS-1:0][TAG_W-1:0]   ch_rsp_tag;
  logic [CHANNELS-1:0]              ch_rsp_epoch;
  logic [CHANNELS-1:0]              ch_rsp_error;
  logic [CHANNELS-1:0]              ch_cfg_valid;
  logic [CHANNELS-1:0][BANKS-1:0]   ch_cfg_bank_enable;
  logic [CHANNELS-1:0][SEED_W-1:0]  ch_cfg_hash_seed;
  logic [CHANNELS-1:0]              ch_sq_valid;
  logic [CHANNELS-1:0][CYCLE_W-1:0] ch_sq_cycle;
  logic [CHANNELS-1:0]              ch_half_phase;
  logic [CHANNELS-1:0]              ch_quarter_phase;
  logic [CHANNELS-1:0]              ch_link_up;

  // QUEUE SIZES (derived in the pipeline document)
  localparam int SOURCES = CHANNELS + 1;
  localparam int PORTS = CHANNELS + 2;     // issue ports, two of them local
  localparam int LOCAL = CHANNELS;
  localparam int CHANNEL_QUEUE = 8;
  localparam int LOCAL_QUEUE = 14;
  localparam int CHANNEL_RESPONSES = 8;
  localparam int LOCAL_RESPONSES = 8;
  localparam int WAIT_W = CHANNELS * CHANNEL_QUEUE;   // one bit for each channel-queue entry

  // ACCESS FIELDS IN THE CROSSBAR AND THE BANK PAIRS
  localparam int P_WRITE = 0;
  localparam int P_REFUSED = 1;
  localparam int P_ROW = 2;
  localparam int P_DATA = P_ROW + ROW_W;
  localparam int P_STAMP = P_DATA + DATA_W;      // local ports only
  localparam int P_COUNTED = P_STAMP + STAMP_W;  // channel ports only
  localparam int P_SQUASHED = P_COUNTED + 1;     // local ports only
  localparam int ACCESS_W = P_SQUASHED + 1;

  // TAG FIELDS, WRITTEN INTO THE RESPONSE QUEUE IN T3
  localparam int N_TAG = 0;
  localparam int N_FLAG = N_TAG + TAG_W;         // epoch of a channel access, write flag of a local one
  localparam int N_ERROR = N_FLAG + 1;
  localparam int NOTE_W = N_ERROR + 1;

  // RESPONSE WORD FROM THE BANK PAIRS
  localparam int W_DATA = 0;
  localparam int W_STAMP = W_DATA + DATA_W;
  localparam int WORD_W = W_STAMP + STAMP_W;

  // QUEUE PAYLOADS: THE CROSSBAR FIELDS THAT THE SOURCE USES, THEN ITS TAG FIELDS
  localparam int CHANNEL_ACCESS_W = P_STAMP;
  localparam int CHANNEL_PAYLOAD_W = CHANNEL_ACCESS_W + 1 + TAG_W + 1;
  localparam int LOCAL_ACCESS_W = P_COUNTED;
  localparam int LOCAL_PAYLOAD_W = LOCAL_ACCESS_W + TAG_W;

  // Icarus takes no packed array parameter, so the port masks are one vector.
  function automatic logic [PORTS*ACCESS_W-1:0] port_fields();
    logic [PORTS*ACCESS_W-1:0] fields;
    fields = '1;
    for (int p = 0; p < PORTS; p++) begin
      if (p < LOCAL) begin
        fields[p * ACCESS_W + P_STAMP +: STAMP_W] = '0;
        fields[p * ACCESS_W + P_SQUASHED] = 1'b0;
      end else begin
        fields[p * ACCESS_W + P_COUNTED] = 1'b0;
      end
    end
    return fields;
  endfunction

  // PORT REGISTERS AND T1
  logic [CHANNELS-1:0]                ch_config_valid;
  logic [CHANNELS-1:0][BANKS-1:0]     ch_config_bank_enable;
  logic [CHANNELS-1:0][SEED_W-1:0]    ch_config_hash_seed;
  logic [CHANNELS-1:0]                ch_committed_write_t0;
  logic [CHANNELS-1:0]                ch_committed_write_t1;
  logic [CHANNELS-1:0]                ch_t1_valid;
  logic [CHANNELS-1:0]                ch_t1_write;
  logic [CHANNELS-1:0]                ch_t1_late;
  logic [CHANNELS-1:0][ADDR_W-1:0]    ch_t1_addr;
  logic [CHANNELS-1:0][DATA_W-1:0]    ch_t1_data;
  logic [CHANNELS-1:0][TAG_W-1:0]     ch_t1_tag;
  logic [CHANNELS-1:0]                ch_t1_epoch;
  logic [CHANNELS-1:0]                ch_t1_counted;
  logic [CHANNELS-1:0]                ch_refused;
  logic [CHANNELS-1:0]                ch_lookup;
  logic                               local_t0_valid;
  logic                               local_t1_valid;
  logic                               local_t1_write;
  logic [ADDR_W-1:0]                  local_t1_addr;
  logic [DATA_W-1:0]                  local_t1_data;
  logic [STAMP_W-1:0]                 local_t1_stamp;
  logic [TAG_W-1:0]                   local_t1_tag;
  logic                               local_refused;
  logic                               local_current;      // the own stamp is still the run-ahead stamp
  logic                               local_insert;
  logic [WAIT_W-1:0]                  local_wait;
  logic [WAIT_W-1:0]                  remote_issued;

  // QUEUES AND CROSSBAR
  logic [SOURCES-1:0]                 enqueue;
  logic [SOURCES-1:0][BANK_W-1:0]     enqueue_bank;
  logic [SOURCES-1:0]                 enqueue_long;
  logic [CHANNELS-1:0][CHANNEL_PAYLOAD_W-1:0] channel_payload;
  logic [CHANNELS-1:0][CHANNEL_PAYLOAD_W-1:0] channel_issue;
  logic [LOCAL_PAYLOAD_W-1:0]         local_payload;
  logic [1:0][LOCAL_PAYLOAD_W-1:0]    local_issue;
  logic [1:0]                         local_issue_squashed;
  logic [PORTS-1:0]                   issue_valid;
  logic [PORTS-1:0][NOTE_W-1:0]       issue_note;
  logic [SOURCES-1:0][BANKS-1:0]      request;
  logic [SOURCES-1:0][BANKS-1:0]      request_long;
  logic [PORTS-1:0][BANKS-1:0]        accept;
  logic [CHANNELS-1:0]                issued;
  logic [1:0]                         local_issued;
  logic [PORTS-1:0][ACCESS_W-1:0]    issue_payload;
  logic [CHANNELS-1:0][1:0]           response_above;
  logic [3:0]                         local_above;
  logic [CHANNELS-1:0][CHANNEL_QUEUE-1:0]             channel_grant_slot;
  logic [CHANNELS-1:0][CHANNEL_QUEUE-1:0]             channel_slot_last_long;
  logic [CHANNELS-1:0][CHANNEL_QUEUE-1:0][BANK_W-1:0] channel_slot_bank;
  logic [BANKS-1:0][PORTS-1:0]        bank_port;
  logic [BANKS-1:0][ACCESS_W-1:0]    bank_payload;

  // BANKS AND RESPONSES
  logic [BANKS-1:0]                   rsp_valid;
  logic [BANKS-1:0][PORTS-1:0]        rsp_destination;
  logic [BANKS-1:0][DATA_W-1:0]       rsp_data;
  logic [BANKS-1:0][STAMP_W-1:0]      rsp_stamp;
  logic [BANKS-1:0]                   rsp_counted;
  logic [BANKS-1:0][WORD_W-1:0]       bank_response;
  logic [PORTS-1:0]                   push;
  logic [PORTS-1:0][WORD_W-1:0]       push_response;
  logic [SOURCES-1:0]                 response_waiting;
  logic [SOURCES-1:0]                 response_two_waiting;
  logic [SOURCES-1:0][NOTE_W-1:0]     response_note;
  logic [SOURCES-1:0][WORD_W-1:0]     response_word;
  logic [SOURCES-1:0]                 response_pop;
  logic [BANKS-1:0]                   local_response;

  // CONFIGURATION AND REPLAY
  logic [BANKS-1:0]                   bank_enable;
  logic [SEED_W-1:0]                  hash_seed;
  logic                               hit;
  logic                               clear_signatures;
  logic                               load_seed;
  logic                               local_open;
  logic                               remote_open;
  logic [CYCLE_W-1:0]                 committed_cycle;
  logic                               committed_step;
  logic [STAMP_W-1:0]                 committed_stamp;
  logic [STAMP_W-1:0]                 runahead_stamp;
  logic [CYCLE_W-1:0]                 squash_cycle;
  logic [STAMP_W-1:0]                 committed_next;
  logic [STAMP_W-1:0]                 runahead_next;
  logic                               stamps_step;
  logic [BANKS-1:0]                   scrub_slot;
  logic [BANKS-1:0]                   scrub_next;
  logic [ROW_W-1:0]                   scrub_row;

  // CLOCK AND RESET
  vmb_clock_mux u_clock_mux (
    .clk_func   (clk_core),
    .clk_test   (clk_scan),
    .select_test(scan_mode),
    .clk_out    (clk_tree)
  );

  vmb_sync u_core_reset_sync (
    .clk     (clk_tree),
    .async_in(rst_core_n),
    .sync_out(rst_core_sync_n)
  );

  // CHANNELS
  vmb_channel u_channel0 (
    .clk_core       (clk_tree),
    .core_rst_n     (rst_core_sync_n),
    .link_rst_n     (link_rst_n[0]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + 0 * CHANNEL_CHAINS +: CHANNEL_CHAINS]),
    .scan_out       (scan_out[TOP_CHAINS + 0 * CHANNEL_CHAINS +: CHANNEL_CHAINS]),
    .phy_rx_data    (ch0_phy_rx_data),
    .phy_rx_valid   (ch0_phy_rx_valid),
    .phy_tx_data    (ch0_phy_tx_data),
    .phy_tx_valid   (ch0_phy_tx_valid),
    .phy_clk        (ch0_phy_clk),
    .req_valid      (ch_req_valid[0]),
    .req_ready      (ch_req_ready[0]),
    .req_write      (ch_req_write[0]),
    .req_addr       (ch_req_addr[0]),
    .req_data       (ch_req_data[0]),
    .req_cycle      (ch_req_cycle[0]),
    .req_tag        (ch_req_tag[0]),
    .req_epoch      (ch_req_epoch[0]),
    .rsp_valid      (ch_rsp_valid[0]),
    .rsp_ready      (ch_rsp_ready[0]),
    .rsp_data       (ch_rsp_data[0]),
    .rsp_stamp      (ch_rsp_stamp[0]),
    .rsp_tag        (ch_rsp_tag[0]),
    .rsp_epoch      (ch_rsp_epoch[0]),
    .rsp_error      (ch_rsp_error[0]),
    .cfg_valid      (ch_cfg_valid[0]),
    .cfg_bank_enable(ch_cfg_bank_enable[0]),
    .cfg_hash_seed  (ch_cfg_hash_seed[0]),
    .sq_valid       (ch_sq_valid[0]),
    .sq_cycle       (ch_sq_cycle[0]),
    .half_phase     (ch_half_phase[0]),
    .quarter_phase  (ch_quarter_phase[0]),
    .link_up        (ch_link_up[0])
  );

  vmb_channel u_channel1 (
    .clk_core       (clk_tree),
    .core_rst_n     (rst_core_sync_n),
    .link_rst_n     (link_rst_n[1]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + 1 * CHANNEL_CHAINS +: CHANNEL_CHAINS]),
    .scan_out       (scan_out[TOP_CHAINS + 1 * CHANNEL_CHAINS +: CHANNEL_CHAINS]),
    .phy_rx_data    (ch1_phy_rx_data),
    .phy_rx_valid   (ch1_phy_rx_valid),
    .phy_tx_data    (ch1_phy_tx_data),
    .phy_tx_valid   (ch1_phy_tx_valid),
    .phy_clk        (ch1_phy_clk),
    .req_valid      (ch_req_valid[1]),
    .req_ready      (ch_req_ready[1]),
    .req_write      (ch_req_write[1]),
    .req_addr       (ch_req_addr[1]),
    .req_data       (ch_req_data[1]),
    .req_cycle      (ch_req_cycle[1]),
    .req_tag        (ch_req_tag[1]),
    .req_epoch      (ch_req_epoch[1]),
    .rsp_valid      (ch_rsp_valid[1]),
    .rsp_ready      (ch_rsp_ready[1]),
    .rsp_data       (ch_rsp_data[1]),
    .rsp_stamp      (ch_rsp_stamp[1]),
    .rsp_tag        (ch_rsp_tag[1]),
    .rsp_epoch      (ch_rsp_epoch[1]),
    .rsp_error      (ch_rsp_error[1]),
    .cfg_valid      (ch_cfg_valid[1]),
    .cfg_bank_enable(ch_cfg_bank_enable[1]),
    .cfg_hash_seed  (ch_cfg_hash_seed[1]),
    .sq_valid       (ch_sq_valid[1]),
    .sq_cycle       (ch_sq_cycle[1]),
    .half_phase     (ch_half_phase[1]),
    .quarter_phase  (ch_quarter_phase[1]),
    .link_up        (ch_link_up[1])
  );

  vmb_channel u_channel2 (
    .clk_core       (clk_tree),
    .core_rst_n     (rst_core_sync_n),
    .link_rst_n     (link_rst_n[2]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + 2 * CHANNEL_CHAINS +: CHANNEL_CHAINS]),
    .scan_out       (scan_out[TOP_CHAINS + 2 * CHANNEL_CHAINS +: CHANNEL_CHAINS]),
    .phy_rx_data    (ch2_phy_rx_data),
    .phy_rx_valid   (ch2_phy_rx_valid),
    .phy_tx_data    (ch2_phy_tx_data),
    .phy_tx_valid   (ch2_phy_tx_valid),
    .phy_clk        (ch2_phy_clk),
    .req_valid      (ch_req_valid[2]),
    .req_ready      (ch_req_ready[2]),
    .req_write      (ch_req_write[2]),
    .req_addr       (ch_req_addr[2]),
    .req_data       (ch_req_data[2]),
    .req_cycle      (ch_req_cycle[2]),
    .req_tag        (ch_req_tag[2]),
    .req_epoch      (ch_req_epoch[2]),
    .rsp_valid      (ch_rsp_valid[2]),
    .rsp_ready      (ch_rsp_ready[2]),
    .rsp_data       (ch_rsp_data[2]),
    .rsp_stamp      (ch_rsp_stamp[2]),
    .rsp_tag        (ch_rsp_tag[2]),
    .rsp_epoch      (ch_rsp_epoch[2]),
    .rsp_error      (ch_rsp_error[2]),
    .cfg_valid      (ch_cfg_valid[2]),
    .cfg_bank_enable(ch_cfg_bank_enable[2]),
    .cfg_hash_seed  (ch_cfg_hash_seed[2]),
    .sq_valid       (ch_sq_valid[2]),
    .sq_cycle       (ch_sq_cycle[2]),
    .half_phase     (ch_half_phase[2]),
    .quarter_phase  (ch_quarter_phase[2]),
    .link_up        (ch_link_up[2])
  );

  vmb_channel u_channel3 (
    .clk_core       (clk_tree),
    .core_rst_n     (rst_core_sync_n),
    .link_rst_n     (link_rst_n[3]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + 3 * CHANNEL_CHAINS +: CHANNEL_CHAINS]),
    .scan_out       (scan_out[TOP_CHAINS + 3 * CHANNEL_CHAINS +: CHANNEL_CHAINS]),
    .phy_rx_data    (ch3_phy_rx_data),
    .phy_rx_valid   (ch3_phy_rx_valid),
    .phy_tx_data    (ch3_phy_tx_data),
    .phy_tx_valid   (ch3_phy_tx_valid),
    .phy_clk        (ch3_phy_clk),
    .req_valid      (ch_req_valid[3]),
    .req_ready      (ch_req_ready[3]),
    .req_write      (ch_req_write[3]),
    .req_addr       (ch_req_addr[3]),
    .req_data       (ch_req_data[3]),
    .req_cycle      (ch_req_cycle[3]),
    .req_tag        (ch_req_tag[3]),
    .req_epoch      (ch_req_epoch[3]),
    .rsp_valid      (ch_rsp_valid[3]),
    .rsp_ready      (ch_rsp_ready[3]),
    .rsp_data       (ch_rsp_data[3]),
    .rsp_stamp      (ch_rsp_stamp[3]),
    .rsp_tag        (ch_rsp_tag[3]),
    .rsp_epoch      (ch_rsp_epoch[3]),
    .rsp_error      (ch_rsp_error[3]),
    .cfg_valid      (ch_cfg_valid[3]),
    .cfg_bank_enable(ch_cfg_bank_enable[3]),
    .cfg_hash_seed  (ch_cfg_hash_seed[3]),
    .sq_valid       (ch_sq_valid[3]),
    .sq_cycle       (ch_sq_cycle[3]),
    .half_phase     (ch_half_phase[3]),
    .quarter_phase  (ch_quarter_phase[3]),
    .link_up        (ch_link_up[3])
  );

  // CHANNEL-PORT REGISTERS
  for (genvar k = 0; k < CHANNELS; k++) begin : g_port
    vmb_port_register #(
      .QUEUE_ENTRIES   (CHANNEL_QUEUE),
      .RESPONSE_ENTRIES(CHANNEL_RESPONSES)
    ) u_port_register (
      .clk               (clk_tree),
      .rst_n             (rst_core_sync_n),
      .half_phase        (ch_half_phase[k]),
      .quarter_phase     (ch_quarter_phase[k]),
      .link_up           (ch_link_up[k]),
      .req_valid         (ch_req_valid[k]),
      .req_ready         (ch_req_ready[k]),
      .req_write         (ch_req_write[k]),
      .req_addr          (ch_req_addr[k]),
      .req_data          (ch_req_data[k]),
      .req_cycle         (ch_req_cycle[k]),
      .req_tag           (ch_req_tag[k]),
      .req_epoch         (ch_req_epoch[k]),
      .rsp_ready         (ch_rsp_ready[k]),
      .rsp_valid         (ch_rsp_valid[k]),
      .cfg_valid         (ch_cfg_valid[k]),
      .cfg_bank_enable   (ch_cfg_bank_enable[k]),
      .cfg_hash_seed     (ch_cfg_hash_seed[k]),
      .config_valid      (ch_config_valid[k]),
      .config_bank_enable(ch_config_bank_enable[k]),
      .config_hash_seed  (ch_config_hash_seed[k]),
      .sq_valid          (ch_sq_valid[k]),
      .sq_cycle          (ch_sq_cycle[k]),
      .squash            (lf_squash),
      .squash_cycle      (squash_cycle),
      .take_enable       (remote_open),
      .committed_cycle   (committed_cycle),
      .committed_step    (committed_step),
      .committed_write_t0(ch_committed_write_t0[k]),
      .committed_write_t1(ch_committed_write_t1[k]),
      .t1_valid          (ch_t1_valid[k]),
      .t1_write          (ch_t1_write[k]),
      .t1_late           (ch_t1_late[k]),
      .t1_addr           (ch_t1_addr[k]),
      .t1_data           (ch_t1_data[k]),
      .t1_tag            (ch_t1_tag[k]),
      .t1_epoch          (ch_t1_epoch[k]),
      .t1_counted        (ch_t1_counted[k]),
      .issued            (issued[k]),
      .response_waiting  (response_waiting[k]),
      .response_two_waiting(response_two_waiting[k]),
      .response_pop      (response_pop[k]),
      .response_above    (response_above[k])
    );

    // T1: bank decode and bank enable
    assign ch_refused[k] = ch_t1_late[k] || !bank_enable[ch_t1_addr[k][BANK_W-1:0]];
    assign ch_lookup[k] = ch_t1_valid[k] && ch_t1_counted[k] && !ch_refused[k];

    assign enqueue[k] = ch_t1_valid[k];
    assign enqueue_bank[k] = ch_t1_addr[k][BANK_W-1:0];
    assign enqueue_long[k] = ch_t1_write[k] && !ch_refused[k];
    assign channel_payload[k] = {ch_t1_epoch[k], ch_t1_tag[k], ch_t1_counted[k], ch_t1_data[k],
                                 ch_t1_addr[k][ADDR_W-1:BANK_W], ch_refused[k], ch_t1_write[k]};

    vmb_request_queue #(
      .DEPTH    (CHANNEL_QUEUE),
      .ACCESS_W(CHANNEL_PAYLOAD_W)
    ) u_request_queue (
      .clk            (clk_tree),
      .rst_n          (rst_core_sync_n),
      .scan_en        (scan_en),
      .enqueue        (enqueue[k]),
      .enqueue_bank   (enqueue_bank[k]),
      .enqueue_long   (enqueue_long[k]),
      .enqueue_payload(channel_payload[k]),
      .enqueue_wait   ('0),
      .wait_issued    ('0),
      .enqueue_squashed(1'b0),
      .squash         (1'b0),
      .request        (request[k]),
      .request_long   (request_long[k]),
      .accept         (accept[k]),
      .issued         (issued[k]),
      .grant_slot     (channel_grant_slot[k]),
      .slot_last_long (channel_slot_last_long[k]),
      .slot_bank      (channel_slot_bank[k]),
      .issue_valid    (issue_valid[k]),
      .issue_payload  (channel_issue[k]),
      .issue_squashed ()
    );

    assign issue_payload[k] = ACCESS_W'(channel_issue[k][CHANNEL_ACCESS_W-1:0]) |
                              (ACCESS_W'(channel_issue[k][CHANNEL_ACCESS_W]) << P_COUNTED);
    assign issue_note[k] = {channel_issue[k][P_REFUSED], channel_issue[k][CHANNEL_PAYLOAD_W-1 -: 1 + TAG_W]};

    // The head drives the rsp fields into the channel's half-rate register, so it comes from the queue's head
    // register and the entries stay on the core clock alone.
    vmb_response_queue #(
      .DEPTH        (CHANNEL_RESPONSES),
      .TAG_FIELDS_W (NOTE_W),
      .WORD_W       (WORD_W),
      .HEAD_REGISTER(1'b1)
    ) u_response_queue (
      .clk            (clk_tree),
      .rst_n          (rst_core_sync_n),
      .scan_en        (scan_en),
      .note           (issue_valid[k]),
      .note_data      (issue_note[k]),
      .push           (push[k]),
      .push_data      (push_response[k]),
      .pop            (response_pop[k]),
      .not_empty      (response_waiting[k]),
      .two_waiting    (response_two_waiting[k]),
      .head_tag_fields(response_note[k]),
      .head_word      (response_word[k])
    );

    assign ch_rsp_data[k] = response_word[k][W_DATA +: DATA_W];
    assign ch_rsp_stamp[k] = response_word[k][W_STAMP +: STAMP_W];
    assign ch_rsp_tag[k] = response_note[k][N_TAG +: TAG_W];
    assign ch_rsp_epoch[k] = response_note[k][N_FLAG];
    assign ch_rsp_error[k] = response_note[k][N_ERROR];
  end

  // LOCAL PORT
  vmb_local_port #(
    .QUEUE_ENTRIES   (LOCAL_QUEUE),
    .RESPONSE_ENTRIES(LOCAL_RESPONSES)
  ) u_local_port (
    .clk                (clk_tree),
    .rst_n              (rst_core_sync_n),
    .lf_req_valid       (lf_req_valid),
    .lf_req_ready       (lf_req_ready),
    .lf_req_data        (lf_req_data),
    .lf_rsp_valid       (lf_rsp_valid),
    .lf_rsp_ready       (lf_rsp_ready),
    .lf_rsp_data        (lf_rsp_data),
    .take_enable        (local_open),
    .runahead_stamp     (runahead_stamp),
    .t0_valid           (local_t0_valid),
    .t1_valid           (local_t1_valid),
    .t1_write           (local_t1_write),
    .t1_addr            (local_t1_addr),
    .t1_data            (local_t1_data),
    .t1_stamp           (local_t1_stamp),
    .t1_tag             (local_t1_tag),
    .issued             (local_issued),
    .response_waiting   (response_waiting[LOCAL]),
    .response_data      (response_word[LOCAL][W_DATA +: DATA_W]),
    .response_stamp     (response_word[LOCAL][W_STAMP +: STAMP_W]),
    .response_write     (response_note[LOCAL][N_FLAG]),
    .response_tag       (response_note[LOCAL][N_TAG +: TAG_W]),
    .response_error     (response_note[LOCAL][N_ERROR]),
    .response_pop       (response_pop[LOCAL]),
    .response_above     (local_above)
  );

  // T1: bank decode, bank enable and the signature insertion of a read of the run-ahead cycle
  // A squash between the take and the enqueue shows as an own stamp that is no longer the run-ahead stamp, and the
  // queue marks its entries at every later squash. A write can wait in the queue for as long as a channel's partner
  // holds back credit, so its own stamp alone could be allocated again before its T4.
  assign local_refused = !bank_enable[local_t1_addr[BANK_W-1:0]];
  assign local_current = local_t1_stamp == runahead_stamp;
  assign local_insert = local_t1_valid && !local_t1_write && !local_refused && local_current;

  assign enqueue[LOCAL] = local_t1_valid;
  assign enqueue_bank[LOCAL] = local_t1_addr[BANK_W-1:0];
  assign enqueue_long[LOCAL] = local_t1_write && !local_refused;
  assign local_payload = {local_t1_tag, local_t1_stamp, local_t1_data, local_t1_addr[ADDR_W-1:BANK_W], local_refused,
                          local_t1_write};

  // A local read waits for the committed-cycle writes to its bank that were enqueued before it, which means for the
  // youngest of them in each channel.
  for (genvar k = 0; k < CHANNELS; k++) begin : g_wait
    for (genvar i = 0; i < CHANNEL_QUEUE; i++) begin : g_slot
      assign local_wait[k * CHANNEL_QUEUE + i] = !local_t1_write && channel_slot_last_long[k][i]
                                                 && channel_slot_bank[k][i] == local_t1_addr[BANK_W-1:0];
      assign remote_issued[k * CHANNEL_QUEUE + i] = channel_grant_slot[k][i];
    end
  end

  vmb_request_queue #(
    .DEPTH    (LOCAL_QUEUE),
    .ACCESS_W(LOCAL_PAYLOAD_W),
    .WAIT_GROUPS(CHANNELS),
    .WAIT_SLOTS (CHANNEL_QUEUE),
    .ISSUE    (2)
  ) u_local_queue (
    .clk            (clk_tree),
    .rst_n          (rst_core_sync_n),
    .scan_en        (scan_en),
    .enqueue        (enqueue[LOCAL]),
    .enqueue_bank   (enqueue_bank[LOCAL]),
    .enqueue_long   (enqueue_long[LOCAL]),
    .enqueue_payload(local_payload),
    .enqueue_wait   (local_wait),
    .wait_issued    (remote_issued),
    .enqueue_squashed(!local_current),
    .squash         (lf_squash),
    .request        (request[LOCAL]),
    .request_long   (request_long[LOCAL]),
    .accept         (accept[LOCAL +: 2]),
    .issued         (local_issued),
    .grant_slot     (),
    .slot_last_long (),
    .slot_bank      (),
    .issue_valid    (issue_valid[LOCAL +: 2]),
    .issue_payload  (local_issue),
    .issue_squashed (local_issue_squashed)
  );

  for (genvar p = 0; p < 2; p++) begin : g_local_issue
    assign issue_payload[LOCAL + p] = ACCESS_W'(local_issue[p][LOCAL_ACCESS_W-1:0]) |
                                      (ACCESS_W'(local_issue_squashed[p]) << P_SQUASHED);
    assign issue_note[LOCAL + p] = {local_issue[p][P_REFUSED], local_issue[p][P_WRITE],
                                    local_issue[p][LOCAL_PAYLOAD_W-1 -: TAG_W]};
  end

  vmb_response_queue #(
    .DEPTH       (LOCAL_RESPONSES),
    .TAG_FIELDS_W(NOTE_W),
    .WORD_W      (WORD_W),
    .PUSHES      (2)
  ) u_local_response_queue (
    .clk            (clk_tree),
    .rst_n          (rst_core_sync_n),
    .scan_en        (scan_en),
    .note           (issue_valid[LOCAL +: 2]),
    .note_data      (issue_note[LOCAL +: 2]),
    .push           (push[LOCAL +: 2]),
    .push_data      (push_response[LOCAL +: 2]),
    .pop            (response_pop[LOCAL]),
    .not_empty      (response_waiting[LOCAL]),
    .two_waiting    (response_two_waiting[LOCAL]),
    .head_tag_fields(response_note[LOCAL]),
    .head_word      (response_word[LOCAL])
  );

  // CONFIGURATION AND SIGNATURES
  vmb_config u_config (
    .clk               (clk_tree),
    .rst_n             (rst_core_sync_n),
    .config_valid      (ch_config_valid),
    .config_bank_enable(ch_config_bank_enable),
    .config_hash_seed  (ch_config_hash_seed),
    .bank_enable       (bank_enable),
    .hash_seed         (hash_seed)
  );

  vmb_signature u_signature (
    .clk            (clk_tree),
    .rst_n          (rst_core_sync_n),
    .insert         (local_insert),
    .insert_address (local_t1_addr),
    .lookup         (ch_lookup),
    .lookup_address (ch_t1_addr),
    .hit            (hit),
    .clear          (clear_signatures),
    .seed_load      (load_seed),
    .configured_seed(hash_seed)
  );

  // REPLAY CONTROL
  for (genvar b = 0; b < BANKS; b++) begin : g_leave
    assign local_response[b] = rsp_valid[b] && (rsp_destination[b][LOCAL] || rsp_destination[b][LOCAL + 1]);
  end

  vmb_replay_control u_replay_control (
    .clk             (clk_tree),
    .rst_n           (rst_core_sync_n),
    .cyc_advance     (cyc_advance),
    .lf_squash       (lf_squash),
    .local_open      (local_open),
    .remote_open     (remote_open),
    .local_enter     (local_t0_valid),
    .local_leave     (local_response),
    .remote_enter    (ch_committed_write_t1),
    .remote_leave    (rsp_counted),
    .remote_waiting  (ch_committed_write_t0),
    .committed_step  (committed_step),
    .hit             (hit),
    .clear_signatures(clear_signatures),
    .load_seed       (load_seed),
    .committed_cycle (committed_cycle),
    .committed_stamp (committed_stamp),
    .runahead_stamp  (runahead_stamp),
    .squash_cycle    (squash_cycle),
    .committed_next  (committed_next),
    .runahead_next   (runahead_next),
    .stamps_step     (stamps_step),
    .scrub_slot      (scrub_slot),
    .scrub_next      (scrub_next),
    .scrub_row       (scrub_row)
  );

  // REQUEST CROSSBAR
  vmb_request_crossbar #(
    .ACCESS_W   (ACCESS_W),
    .PORT_FIELDS(port_fields())
  ) u_request_crossbar (
    .clk             (clk_tree),
    .rst_n           (rst_core_sync_n),
    .request         (request),
    .request_long    (request_long),
    .channel_above   (response_above),
    .local_above     (local_above),
    .scrub_slot      (scrub_slot),
    .scrub_next      (scrub_next),
    .accept          (accept),
    .issue_payload   (issue_payload),
    .bank_port       (bank_port),
    .bank_payload    (bank_payload)
  );

  // BANK PAIRS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    vmb_bank_pair u_bank_pair (
      .clk            (clk_tree),
      .rst_n          (rst_core_sync_n),
      .scan_en        (scan_en),
      .access_port    (bank_port[b]),
      .access_write   (bank_payload[b][P_WRITE]),
      .access_refused (bank_payload[b][P_REFUSED]),
      .access_row     (bank_payload[b][P_ROW +: ROW_W]),
      .access_data    (bank_payload[b][P_DATA +: DATA_W]),
      .access_stamp   (bank_payload[b][P_STAMP +: STAMP_W]),
      .access_counted (bank_payload[b][P_COUNTED]),
      .access_squashed(bank_payload[b][P_SQUASHED]),
      .scrub_grant    (scrub_slot[b]),
      .scrub_row      (scrub_row),
      .runahead_next  (runahead_next),
      .committed_next (committed_next),
      .squash_edge    (lf_squash),
      .stamps_step    (stamps_step),
      .rsp_valid      (rsp_valid[b]),
      .rsp_destination(rsp_destination[b]),
      .rsp_data       (rsp_data[b]),
      .rsp_stamp      (rsp_stamp[b]),
      .rsp_counted    (rsp_counted[b])
    );

    assign bank_response[b] = {rsp_stamp[b], rsp_data[b]};
  end

  // RESPONSE CROSSBAR
  vmb_response_crossbar #(
    .RESPONSE_W(WORD_W)
  ) u_response_crossbar (
    .bank_valid      (rsp_valid),
    .bank_destination(rsp_destination),
    .bank_response   (bank_response),
    .push            (push),
    .push_response   (push_response)
  );

  // Top scan chains are stitched in the layout; the RTL ties them off.
  assign scan_out[TOP_CHAINS-1:0] = '0;

endmodule
