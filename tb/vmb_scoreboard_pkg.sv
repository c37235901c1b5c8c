package vmb_scoreboard_pkg;

  import vmb_pkg::*;

  localparam int LINES = 1 << ADDR_W;
  localparam int SOURCES = CHANNELS + 1;
  localparam int LOCAL = CHANNELS;          // source number of the local port
  localparam int CANDIDATES = 6;
  localparam int PASS_CYCLES = 4096;
  localparam int SCRUB_PERIOD = 16;         // slot_count
  localparam int ROWS = 1 << ROW_W;
  localparam int SETTLE_CYCLES = 200;       // a configuration flit has reached the top after this long
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // RUN
  int      errors;
  int      checked;
  longint  cycle;                           // number of the last rising edge of clk_core
  string   test_name;
  logic    verbose;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endfunction

  function automatic void note(string text);
    if (verbose)
      $display("[%0d] %s", cycle, text);
  endfunction

  // HASHES
  function automatic logic [7:0] hash0(input logic [ADDR_W-1:0] a, input logic [SEED_W-1:0] s);
    logic [7:0] mix;
    mix = (a[8] ? s[7:0] : 8'h00) ^ (a[9] ? s[15:8] : 8'h00) ^ (a[10] ? {s[3:0], s[15:12]} : 8'h00);
    return a[7:0] ^ {a[10:8], a[10:6]} ^ mix;
  endfunction

  // H1 takes no seed.
  function automatic logic [7:0] hash1(input logic [ADDR_W-1:0] a);
    return {a[4:0], a[10:8]} ^ {a[7:5], 5'b0};
  endfunction

  // REPLAY STATE
  typedef enum int {NORMAL, SQUASHED, RELABELED} label_t;

  logic [7:0]  committed_cycle;
  logic [7:0]  committed_stamp;
  logic [7:0]  runahead_stamp;
  logic [7:0]  next_stamp;
  label_t      label_state;
  longint      init_end;                    // first edge after the initialization pass
  longint      next_pass_start;
  logic        in_reset;                    // core reset or initialization pass
  logic        advance_pending;
  longint      advance_taken;
  int          advances;
  int          squashes;
  int          relabels;
  longint      last_squash_edge;
  longint      last_clear_edge;
  logic [7:0]  squashed_stamps[$];
  logic [7:0]  floor_stamp;
  logic [7:0]  pass_floor;
  longint      pass_end;                    // edge at which the running pass ends

  // Squashed stamps, one bit a stamp
  logic [255:0] squashed_bits;

  // Cycles that the local port stays closed after a taken cyc_advance and after lf_squash
  int          advance_closed_total;
  int          advance_closed_count;
  int          advance_closed_max;
  int          squash_closed_total;
  int          squash_closed_count;
  int          stamp_closed_cycles;        // cycles in which fewer than two stamps were free

  // Committed stamps, each with the edge from which it was held and the committed cycle it labelled
  logic [7:0]  history_stamp[$];
  longint      history_from[$];
  logic [7:0]  history_cycle[$];

  // CONFIGURATION
  logic [BANKS-1:0]  bank_enable;
  logic [SEED_W-1:0] configured_seed;
  logic [SEED_W-1:0] active_seed;
  logic [SEED_W-1:0] previous_seed;
  longint            config_changed;
  logic              seed_uncertain;        // the signatures were cleared while a new seed was on its way

  // SIGNATURES (edge of insertion, NEVER while clear)
  longint signature0[256];
  longint signature1[256];

  // LINES
  typedef struct {
    logic [DATA_W-1:0] word;
    int                stamp;               // -1 until the write's response gives it, -2 for any committed stamp
    int                write_id;
    int                source;
    longint            written;
  } version_t;

  // A line keeps the committed words that a read may return. While remote writes are in flight, a read from another
  // source may still see the words before them, which stay in the prior list until the writes are answered.
  int       line_count[LINES];              // 0: unknown, any word is accepted
  version_t line_version[LINES][CANDIDATES];
  int       prior_count[LINES];
  version_t prior_version[LINES][CANDIDATES];
  longint   prior_answered[LINES][CANDIDATES]; // edge of the write's response, -1 for a word from before the writes
  int       inflight_count[LINES];
  int       inflight_sources[LINES];
  logic     runahead_valid[LINES];
  logic [DATA_W-1:0] runahead_word[LINES];
  int       runahead_owner[LINES];          // stamp of the run-ahead version
  int       runahead_lines[$];
  int       write_ids;

  // EXPECTED RESPONSES
  typedef enum int {EXPECT_DONE, EXPECT_ERROR, EXPECT_ANY} expect_kind_t;

  typedef struct {
    int                 source;
    logic [TAG_W-1:0]   tag;
    logic               write;
    logic [ADDR_W-1:0]  addr;
    logic [DATA_W-1:0]  data;
    logic [CYCLE_W-1:0] emulated;
    expect_kind_t       kind;
    int                 own_stamp;          // local write: its exact stamp
    int                 count;
    version_t           version[CANDIDATES];
    int                 write_id;
    longint             taken;
    logic               inflight;           // counted in the line's writes in flight
    logic               lookup;             // remote write of the committed cycle
    logic               must_hit;
    longint             hit_since;
    logic               maybe_late;
  } expect_t;

  function automatic expect_t blank_expect();
    expect_t e;
    e.source = 0;
    e.tag = '0;
    e.write = 0;
    e.addr = '0;
    e.data = '0;
    e.emulated = '0;
    e.kind = EXPECT_DONE;
    e.own_stamp = 0;
    e.count = 0;
    e.write_id = 0;
    e.taken = 0;
    e.inflight = 0;
    e.lookup = 0;
    e.must_hit = 0;
    e.hit_since = NEVER;
    e.maybe_late = 0;
    return e;
  endfunction

  expect_t local_pending[BANKS][$];
  expect_t remote_pending[CHANNELS][BANKS][$];
  expect_t lookups[$];                      // remote writes of the committed cycle in flight
  int      local_responses;
  logic [DATA_W-1:0] last_local_word;
  int      last_local_stamp;
  logic    last_local_error;
  int      remote_responses[CHANNELS];
  logic [DATA_W-1:0] last_remote_word[CHANNELS];
  int      last_remote_stamp[CHANNELS];
  logic    last_remote_error[CHANNELS];
  int      local_taken_count;
  int      remote_sent_count;
  int      errors_answered;

  // Local reads taken and not yet inserted
  longint  insert_edge[$];
  int      insert_addr[$];
  int      insert_stamp[$];

  // Squashes not yet announced on each lane
  longint  notice_due[CHANNELS][$];
  logic [CYCLE_W-1:0] notice_cycle[CHANNELS][$];
  logic    lane_up[CHANNELS];

  // SIGNATURES AND CONFIGURATION
  function automatic logic seed_settled();
    return cycle - config_changed > SETTLE_CYCLES;
  endfunction

  function automatic void clear_signatures(longint edge_number);
    for (int i = 0; i < 256; i++) begin
      signature0[i] = NEVER;
      signature1[i] = NEVER;
    end
    last_clear_edge = edge_number;
    seed_uncertain = !seed_settled();
    active_seed = configured_seed;
  endfunction

  // A configuration flit has been sent on some lane. Accesses near the change may see either setting.
  function automatic void configure(logic [BANKS-1:0] enables, logic [SEED_W-1:0] seed);
    if (enables == bank_enable && seed == configured_seed)
      return;
    note($sformatf("configuration: bank enables %02h, seed %04h", enables, seed));
    for (int b = 0; b < BANKS; b++)
      if (enables[b] != bank_enable[b]) begin
        foreach (local_pending[b][i])
          local_pending[b][i].kind = EXPECT_ANY;
        for (int k = 0; k < CHANNELS; k++)
          foreach (remote_pending[k][b][i])
            remote_pending[k][b][i].kind = EXPECT_ANY;
      end
    previous_seed = configured_seed;
    bank_enable = enables;
    configured_seed = seed;
    config_changed = cycle;
  endfunction

  function automatic logic bank_known(logic [ADDR_W-1:0] a, output logic enabled);
    enabled = bank_enable[a[BANK_W-1:0]];
    return cycle - config_changed > SETTLE_CYCLES;
  endfunction

  // STAMP HISTORY
  function automatic void push_history(longint edge_number);
    history_stamp.push_back(committed_stamp);
    history_from.push_back(edge_number);
    history_cycle.push_back(committed_cycle);
  endfunction

  // Whether stamp was the committed stamp at some edge in [from_edge, to_edge], of any cycle or of one cycle.
  function automatic logic committed_between(int stamp, longint from_edge, longint to_edge, int of_cycle = -1);
    for (int i = 0; i < history_stamp.size(); i++) begin
      longint held_to;
      held_to = (i + 1 < history_stamp.size()) ? history_from[i + 1] : NEVER;
      if (history_stamp[i] == stamp && history_from[i] <= to_edge && held_to > from_edge &&
          (of_cycle < 0 || int'(history_cycle[i]) == of_cycle))
        return 1;
    end
    return 0;
  endfunction

  function automatic logic committed_of_cycle(int stamp, int of_cycle);
    return committed_between(stamp, 0, NEVER, of_cycle);
  endfunction

  // RESET
  function automatic void clear_line(int a);
    line_count[a] = 1;
    line_version[a][0] = '{word: '0, stamp: 0, write_id: 0, source: LOCAL, written: cycle};
    prior_count[a] = 0;
    inflight_count[a] = 0;
    inflight_sources[a] = 0;
    runahead_valid[a] = 0;
  endfunction

  // Core reset seen at the pin: every line returns to word 0 under stamp 0 when the pass ends.
  function automatic void core_reset();
    in_reset = 1;
    init_end = NEVER;
    next_pass_start = NEVER;
    advance_pending = 0;
    committed_cycle = 0;
    for (int a = 0; a < LINES; a++)
      clear_line(a);
    runahead_lines.delete();
    insert_edge.delete();
    insert_addr.delete();
    insert_stamp.delete();
    lookups.delete();
    for (int b = 0; b < BANKS; b++)
      foreach (local_pending[b][i])
        local_pending[b][i].kind = EXPECT_ANY;

    // Remote accesses still in a channel queue are performed after the pass, the others are lost.
    for (int k = 0; k < CHANNELS; k++)
      for (int b = 0; b < BANKS; b++)
        foreach (remote_pending[k][b][i]) begin
          remote_pending[k][b][i].kind = EXPECT_ANY;
          remote_pending[k][b][i].inflight = 0;
          if (remote_pending[k][b][i].write)
            add_committed(int'(remote_pending[k][b][i].addr), '{word: remote_pending[k][b][i].data, stamp: -2,
                          write_id: 0, source: k, written: cycle});
        end
  endfunction

  function automatic void initialization_done(longint edge_number);
    in_reset = 0;
    init_end = edge_number;
    // Bank pair 0 grants its scrubber in the first cycle after the pass, where slot_count is 0, so the first pass
    // starts at the next edge.
    next_pass_start = edge_number + 1;
    committed_cycle = 0;
    committed_stamp = 0;
    runahead_stamp = 1;
    next_stamp = 2;
    label_state = NORMAL;
    floor_stamp = 0;
    pass_floor = 0;
    pass_end = NEVER;
    squashed_bits = '0;
    squashed_stamps.delete();
    history_stamp.delete();
    history_from.delete();
    history_cycle.delete();
    push_history(edge_number);
    clear_signatures(edge_number);
    for (int b = 0; b < BANKS; b++)
      local_pending[b].delete();
    note($sformatf("initialization pass over at edge %0d", edge_number));
  endfunction

  function automatic void start();
    errors = 0;
    checked = 0;
    write_ids = 0;
    bank_enable = '1;
    configured_seed = '0;
    previous_seed = '0;
    active_seed = '0;
    config_changed = -1000;
    last_squash_edge = -100;
    seed_uncertain = 0;
    core_reset();
    for (int k = 0; k < CHANNELS; k++)
      lane_up[k] = 0;
  endfunction

  // LINE RULES
  function automatic void set_committed(int a, version_t v);
    line_count[a] = 1;
    line_version[a][0] = v;
  endfunction

  function automatic void add_committed(int a, version_t v);
    if (line_count[a] == 0)
      return;
    if (line_count[a] == CANDIDATES) begin
      line_count[a] = 0;
      return;
    end
    line_version[a][line_count[a]] = v;
    line_count[a]++;
  endfunction

  function automatic void fill_write_stamp(int a, int id, int stamp);
    for (int i = 0; i < line_count[a]; i++)
      if (line_version[a][i].write_id == id)
        line_version[a][i].stamp = stamp;
  endfunction

  function automatic void drop_candidate(int a, int id);
    for (int i = 0; i < line_count[a]; i++)
      if (line_version[a][i].write_id == id) begin
        for (int j = i; j + 1 < line_count[a]; j++)
          line_version[a][j] = line_version[a][j + 1];
        line_count[a]--;
        if (line_count[a] == 0 && prior_count[a] > 0) begin
          line_count[a] = prior_count[a];
          for (int j = 0; j < prior_count[a]; j++)
            line_version[a][j] = prior_version[a][j];
        end
        return;
      end
  endfunction

  // A remote write in flight. Writes of one source to one line are performed in order, those of two sources in
  // either order.
  function automatic expect_t widened(expect_t e, version_t v);
    if (e.count == 0 || e.count == CANDIDATES)
      e.count = 0;
    else begin
      e.version[e.count] = v;
      e.count++;
    end
    return e;
  endfunction

  function automatic void remote_write_sent(int a, version_t v, logic certain);
    int b;
    b = a % BANKS;

    // A read of another source still waiting may be performed after this write.
    foreach (local_pending[b][i])
      if (!local_pending[b][i].write && int'(local_pending[b][i].addr) == a)
        local_pending[b][i] = widened(local_pending[b][i], v);
    for (int k = 0; k < CHANNELS; k++)
      if (k != v.source)
        foreach (remote_pending[k][b][i])
          if (!remote_pending[k][b][i].write && int'(remote_pending[k][b][i].addr) == a)
            remote_pending[k][b][i] = widened(remote_pending[k][b][i], v);

    if (inflight_count[a] == 0) begin
      prior_count[a] = line_count[a];
      for (int i = 0; i < line_count[a]; i++) begin
        prior_version[a][i] = line_version[a][i];
        prior_answered[a][i] = -1;
      end
    end
    if (!certain || (inflight_sources[a] & ~(1 << v.source)) != 0)
      add_committed(a, v);
    else
      set_committed(a, v);
    inflight_count[a]++;
    inflight_sources[a] |= 1 << v.source;
  endfunction

  // An answered write has been performed, so the words before it are gone. The words that the line falls back to if
  // no write still in flight is performed become this write and those of other sources answered since it was sent,
  // which may have been performed after it. A later write of the same source can replace it in the candidates, and
  // a link reset can then drop that one, so the answered write must be kept here.
  function automatic void write_performed(int a, version_t v, longint sent);
    int kept;
    if (inflight_count[a] <= 1)
      return;
    kept = 0;
    for (int i = 0; i < prior_count[a]; i++)
      if (prior_version[a][i].source != v.source && prior_answered[a][i] >= sent) begin
        prior_version[a][kept] = prior_version[a][i];
        prior_answered[a][kept] = prior_answered[a][i];
        kept++;
      end
    if (kept == CANDIDATES) begin
      prior_count[a] = 0;
      return;
    end
    prior_version[a][kept] = v;
    prior_answered[a][kept] = cycle;
    prior_count[a] = kept + 1;
  endfunction

  function automatic void remote_write_done(int a);
    if (inflight_count[a] > 0)
      inflight_count[a]--;
    if (inflight_count[a] == 0) begin
      inflight_sources[a] = 0;
      prior_count[a] = 0;
    end
  endfunction

  function automatic void read_expectation(ref expect_t e);
    int a;
    a = int'(e.addr);
    e.count = line_count[a];
    for (int i = 0; i < line_count[a]; i++)
      e.version[i] = line_version[a][i];
    if (line_count[a] > 0 && (inflight_sources[a] & ~(1 << e.source)) != 0) begin
      for (int i = 0; i < prior_count[a] && e.count < CANDIDATES; i++) begin
        e.version[e.count] = prior_version[a][i];
        e.count++;
      end
      if (prior_count[a] == 0 || e.count == CANDIDATES)
        e.count = 0;
    end
  endfunction

  // EVENTS AT EDGES
  function automatic void squash_edge(longint edge_number);
    squashes++;
    note($sformatf("squash edge %0d: stamp %0d squashed, cycle %0d", edge_number, runahead_stamp,
                   committed_cycle + 8'd1));
    squashed_stamps.push_back(runahead_stamp);
    // The run-ahead and committed stamps are never squashed, so a set bit here or a squashed committed stamp is an error.
    if (squashed_bits[runahead_stamp] || squashed_bits[committed_stamp])
      fail($sformatf("squash of run-ahead stamp %0d with committed stamp %0d, where one of them is already squashed",
                     runahead_stamp, committed_stamp));
    squashed_bits[runahead_stamp] = 1;
    if (free_stamps() < 1)
      fail("squash with no free stamp");
    runahead_stamp = next_stamp;
    next_stamp = next_stamp + 1;
    squashed_bits[runahead_stamp] = 0;
    label_state = SQUASHED;
    advance_pending = 0;
    last_squash_edge = edge_number;
    clear_signatures(edge_number);
    foreach (runahead_lines[i])
      runahead_valid[runahead_lines[i]] = 0;
    runahead_lines.delete();
    for (int k = 0; k < CHANNELS; k++)
      if (lane_up[k]) begin
        notice_due[k].push_back(edge_number);
        notice_cycle[k].push_back(committed_cycle + 8'd1);
      end
  endfunction

  function automatic void advance_edge(longint edge_number);
    advances++;
    if (free_stamps() < 1)
      fail("advance applied with no free stamp");
    note($sformatf("advance edge %0d: cycle %0d committed under stamp %0d", edge_number, committed_cycle + 8'd1,
                   runahead_stamp));
    committed_cycle = committed_cycle + 1;
    committed_stamp = runahead_stamp;
    runahead_stamp = next_stamp;
    next_stamp = next_stamp + 1;
    squashed_bits[runahead_stamp] = 0;
    label_state = NORMAL;
    advance_pending = 0;
    push_history(edge_number);
    clear_signatures(edge_number);
    foreach (runahead_lines[i]) begin
      int a;
      a = runahead_lines[i];
      if (runahead_valid[a])
        set_committed(a, '{word: runahead_word[a], stamp: runahead_owner[a], write_id: 0, source: LOCAL,
                           written: edge_number});
      runahead_valid[a] = 0;
    end
    runahead_lines.delete();
  endfunction

  function automatic int free_stamps();
    return int'(8'(floor_stamp - next_stamp));
  endfunction

  function automatic logic pipeline_idle();
    if (lookups.size() > 0)
      return 0;
    for (int b = 0; b < BANKS; b++)
      if (local_pending[b].size() > 0)
        return 0;
    return 1;
  endfunction

  // The port must be closed when the stamps run out. Squashes take no entry of a list.
  function automatic logic reserve_closed();
    return free_stamps() < 2;
  endfunction

  function automatic void pass_end_edge(longint edge_number);
    floor_stamp = pass_floor;
    pass_end = NEVER;
    note($sformatf("pass end %0d: floor stamp %0d, %0d free", edge_number, floor_stamp, free_stamps()));
  endfunction

  function automatic void pass_start_edge(longint edge_number);
    if (label_state == SQUASHED && free_stamps() >= 1) begin
      relabels++;
      committed_stamp = next_stamp;
      next_stamp = next_stamp + 1;
      squashed_bits[committed_stamp] = 0;
      label_state = RELABELED;
      push_history(edge_number);
      note($sformatf("relabel at pass start %0d: committed stamp %0d", edge_number, committed_stamp));
    end
    pass_floor = (label_state == RELABELED) ? runahead_stamp : committed_stamp;
    // Bank pair 7's row 255 step is granted 2 * 7 cycles into its round, and its T4 ends two edges after its issue
    // slot begins. That is the edge at which the next pass starts.
    pass_end = edge_number + (ROWS - 1) * SCRUB_PERIOD + 2 * (BANKS - 1) + 2;
  endfunction

  function automatic void insert_due(longint edge_number);
    while (insert_edge.size() > 0 && insert_edge[0] <= edge_number) begin
      int a;
      int stamp;
      a = insert_addr.pop_front();
      stamp = insert_stamp.pop_front();
      void'(insert_edge.pop_front());
      if (stamp == int'(runahead_stamp) && last_clear_edge < edge_number) begin
        logic [7:0] h0, h1;
        h0 = hash0(a[ADDR_W-1:0], active_seed);
        h1 = hash1(a[ADDR_W-1:0]);
        if (signature0[h0] == NEVER)
          signature0[h0] = edge_number;
        if (signature1[h1] == NEVER)
          signature1[h1] = edge_number;
      end
    end
  endfunction

  // The edge since which a remote write would hit, or NEVER.
  function automatic longint hit_since(logic [ADDR_W-1:0] a, logic [SEED_W-1:0] seed);
    longint t0, t1;
    t0 = signature0[hash0(a, seed)];
    t1 = signature1[hash1(a)];
    if (t0 == NEVER || t1 == NEVER)
      return NEVER;
    return (t0 > t1) ? t0 : t1;
  endfunction

  // A squash must have a remote write of the committed cycle in flight that hits.
  function automatic void explain_squash(longint hit_cycle);
    if (seed_uncertain)
      return;
    foreach (lookups[i])
      if (lookups[i].taken < hit_cycle) begin
        if (hit_since(lookups[i].addr, active_seed) <= hit_cycle)
          return;
        if (!seed_settled() && hit_since(lookups[i].addr, previous_seed) <= hit_cycle)
          return;
      end
    fail("lf_squash with no remote write of the committed cycle in flight that hits the signatures");
  endfunction

  // READ CHECK
  function automatic void check_read(expect_t e, logic [DATA_W-1:0] word, int stamp, string who);
    if (e.count == 0)
      return;
    for (int i = 0; i < e.count; i++)
      if (e.version[i].word == word) begin
        version_t v;
        v = e.version[i];
        // The scrubber puts the committed stamp on every line that it steps over, so a version may also carry any
        // committed stamp held since it was written.
        if (v.stamp >= 0 && v.stamp == stamp)
          return;
        if (committed_between(stamp, v.written, cycle))
          return;
        fail($sformatf("%s read of line %03h: stamp %0d, expected %0d or a committed stamp held since edge %0d", who,
                       e.addr, stamp, v.stamp, v.written));
        return;
      end
    fail($sformatf("%s read of line %03h: word %014h, expected %014h%0s", who, e.addr, word, e.version[0].word,
                   (e.count > 1) ? " or another candidate" : ""));
  endfunction

  // LOCAL PORT
  function automatic void local_take(logic write, logic [ADDR_W-1:0] addr, logic [DATA_W-1:0] data,
                                     logic [TAG_W-1:0] tag, longint edge_number);
    expect_t e;
    int a;
    logic enabled;
    a = int'(addr);
    e = blank_expect();
    e.source = LOCAL;
    e.tag = tag;
    e.write = write;
    e.addr = addr;
    e.data = data;
    e.taken = edge_number;
    e.own_stamp = runahead_stamp;
    local_taken_count++;
    if (!bank_known(addr, enabled)) begin
      e.kind = EXPECT_ANY;
    end else if (!enabled) begin
      e.kind = EXPECT_ERROR;
    end else if (write) begin
      if (!runahead_valid[a])
        runahead_lines.push_back(a);
      runahead_valid[a] = 1;
      runahead_word[a] = data;
      runahead_owner[a] = runahead_stamp;
    end else begin
      read_expectation(e);
      insert_edge.push_back(edge_number + 2);
      insert_addr.push_back(a);
      insert_stamp.push_back(runahead_stamp);
    end
    local_pending[addr[BANK_W-1:0]].push_back(e);
  endfunction

  function automatic void local_response(logic [127:0] response);
    logic [TAG_W-1:0] tag;
    logic write, error;
    logic [DATA_W-1:0] word;
    int stamp;
    int found;
    expect_t e;
    tag = response[LF_TAG_LO +: TAG_W];
    write = response[LF_WRITE];
    error = response[LF_ERROR];
    word = response[LF_DATA_LO +: DATA_W];
    stamp = int'(response[LF_STAMP_LO +: STAMP_W]);
    local_responses++;
    last_local_word = word;
    last_local_stamp = stamp;
    last_local_error = error;
    if (response[66:64] != 0 || response[127:77] != 0)
      fail($sformatf("local response %032h has reserved bits set", response));

    // Each bank answers in order, so the response is the oldest access of its bank.
    found = -1;
    for (int b = 0; b < BANKS && found < 0; b++)
      if (local_pending[b].size() > 0 && local_pending[b][0].tag == tag && local_pending[b][0].write == write)
        found = b;
    if (found < 0) begin
      fail($sformatf("local response with tag %02h write %0d matches no oldest access of a bank", tag, write));
      return;
    end
    e = local_pending[found].pop_front();
    checked++;
    if (error)
      errors_answered++;
    if (e.kind == EXPECT_ANY)
      return;
    if (e.kind == EXPECT_ERROR) begin
      if (!error || word != 0 || stamp != 0)
        fail($sformatf("local access to disabled bank %0d: error %0d word %014h stamp %0d", found, error, word,
                       stamp));
      return;
    end
    if (error) begin
      fail($sformatf("local access to line %03h answered with an error", e.addr));
      return;
    end
    if (e.write) begin
      if (word != 0)
        fail($sformatf("local write response to line %03h has word %014h", e.addr, word));
      if (stamp != e.own_stamp)
        fail($sformatf("local write to line %03h: stamp %0d, own stamp %0d", e.addr, stamp, e.own_stamp));
    end else begin
      check_read(e, word, stamp, "local");
    end
  endfunction

  // REMOTE ACCESSES
  // mode: 0 a write of the committed cycle, 1 one that waits for the pending advance, 2 one that may be late,
  // 3 an access that the channel may refuse
  function automatic void remote_send(int lane, logic write, logic [ADDR_W-1:0] addr, logic [DATA_W-1:0] data,
                                      logic [CYCLE_W-1:0] emulated, logic [TAG_W-1:0] tag, int mode);
    expect_t e;
    int a;
    logic enabled;
    a = int'(addr);
    e = blank_expect();
    e.source = lane;
    e.tag = tag;
    e.write = write;
    e.addr = addr;
    e.data = data;
    e.emulated = emulated;
    e.taken = cycle;
    remote_sent_count++;
    if (!bank_known(addr, enabled)) begin
      e.kind = EXPECT_ANY;
      if (write)
        add_committed(a, '{word: data, stamp: -2, write_id: 0, source: lane, written: cycle});
    end else if (!enabled) begin
      e.kind = EXPECT_ERROR;
    end else if (mode == 3) begin
      // Sent before the link was seen up: the channel may or may not take it.
      e.kind = EXPECT_ANY;
      if (write)
        add_committed(a, '{word: data, stamp: -2, write_id: 0, source: lane, written: cycle});
    end else if (write) begin
      write_ids++;
      e.write_id = write_ids;
      note($sformatf("lane %0d write %03h %014h cycle %0d tag %02h mode %0d", lane, addr, data, emulated, tag, mode));
      e.maybe_late = mode == 2;
      e.inflight = 1;
      remote_write_sent(a, '{word: data, stamp: -1, write_id: write_ids, source: lane, written: cycle}, mode != 2);
      if (mode != 1) begin
        longint since;
        e.lookup = 1;
        since = hit_since(addr, active_seed);
        e.must_hit = mode == 0 && seed_settled() && !seed_uncertain && since != NEVER;
        e.hit_since = since;
        lookups.push_back(e);
      end
    end else begin
      read_expectation(e);
    end
    remote_pending[lane][addr[BANK_W-1:0]].push_back(e);
  endfunction

  function automatic void retire_lookup(int lane, logic [TAG_W-1:0] tag);
    foreach (lookups[i])
      if (lookups[i].source == lane && lookups[i].tag == tag) begin
        lookups.delete(i);
        return;
      end
  endfunction

  // A response lost on the link: its access was performed, but nothing more is known of it.
  function automatic void remote_lost(int lane, logic [TAG_W-1:0] tag);
    for (int b = 0; b < BANKS; b++)
      foreach (remote_pending[lane][b][i])
        if (remote_pending[lane][b][i].tag == tag) begin
          expect_t e;
          e = remote_pending[lane][b][i];
          if (e.inflight && e.kind == EXPECT_DONE && !e.maybe_late)
            write_performed(int'(e.addr), '{word: e.data, stamp: -2, write_id: e.write_id, source: lane,
                                             written: e.taken}, e.taken);
          if (e.inflight)
            remote_write_done(int'(e.addr));
          if (e.write && e.maybe_late)
            line_count[int'(e.addr)] = 0;
          if (e.write)
            fill_write_stamp(int'(e.addr), e.write_id, -2);
          remote_pending[lane][b].delete(i);
          retire_lookup(lane, tag);
          return;
        end
  endfunction

  // After a link reset no response of the old epoch may arrive, but those of its accesses that the top had taken
  // are performed.
  // Every write of the lane is dropped before any is added back, because the line falls back to the words before
  // them only once none is left. Writes sent with write_id 0 are already candidates.
  function automatic void link_reset(int lane);
    for (int b = 0; b < BANKS; b++)
      foreach (remote_pending[lane][b][i])
        if (remote_pending[lane][b][i].write && remote_pending[lane][b][i].kind != EXPECT_ERROR &&
            remote_pending[lane][b][i].write_id != 0)
          drop_candidate(int'(remote_pending[lane][b][i].addr), remote_pending[lane][b][i].write_id);

    for (int b = 0; b < BANKS; b++) begin
      foreach (remote_pending[lane][b][i]) begin
        expect_t e;
        e = remote_pending[lane][b][i];
        if (e.write && e.kind != EXPECT_ERROR && e.write_id != 0)
          add_committed(int'(e.addr), '{word: e.data, stamp: -2, write_id: 0, source: lane, written: e.taken});
        if (e.inflight)
          remote_write_done(int'(e.addr));
        retire_lookup(lane, e.tag);
      end
      remote_pending[lane][b].delete();
    end
    notice_due[lane].delete();
    notice_cycle[lane].delete();
  endfunction

  function automatic logic remote_outstanding(int lane, logic [TAG_W-1:0] tag);
    for (int b = 0; b < BANKS; b++)
      foreach (remote_pending[lane][b][i])
        if (remote_pending[lane][b][i].tag == tag)
          return 1;
    return 0;
  endfunction

  function automatic void remote_response(int lane, logic [TAG_W-1:0] tag, logic error, logic [STAMP_W-1:0] stamp,
                                          logic [DATA_W-1:0] word);
    expect_t e;
    int bank;
    int position;
    int a;
    remote_responses[lane]++;
    last_remote_word[lane] = word;
    last_remote_stamp[lane] = int'(stamp);
    last_remote_error[lane] = error;
    bank = -1;
    position = 0;
    for (int b = 0; b < BANKS && bank < 0; b++)
      foreach (remote_pending[lane][b][i])
        if (remote_pending[lane][b][i].tag == tag && bank < 0) begin
          bank = b;
          position = i;
        end
    if (bank < 0) begin
      fail($sformatf("lane %0d response with tag %02h matches no access in flight", lane, tag));
      return;
    end

    // Older accesses of the bank may be skipped only if a core reset lost them.
    e = remote_pending[lane][bank][position];
    for (int i = 0; i < position; i++)
      if (remote_pending[lane][bank][i].kind != EXPECT_ANY) begin
        fail($sformatf("lane %0d response with tag %02h overtakes tag %02h of bank %0d", lane, tag,
                       remote_pending[lane][bank][i].tag, bank));
        break;
      end
    for (int i = position; i >= 0; i--)
      if (i == position || remote_pending[lane][bank][i].kind == EXPECT_ANY)
        remote_pending[lane][bank].delete(i);
    retire_lookup(lane, tag);
    checked++;
    if (error)
      errors_answered++;
    a = int'(e.addr);
    if (e.inflight && e.write && !error)
      write_performed(a, '{word: e.data, stamp: int'(stamp), write_id: e.write_id, source: lane, written: e.taken},
                      e.taken);
    if (e.inflight)
      remote_write_done(a);

    if (e.kind == EXPECT_ANY) begin
      if (e.write && !error)
        fill_write_stamp(a, e.write_id, int'(stamp));
      return;
    end
    if (e.kind == EXPECT_ERROR) begin
      if (!error || word != 0 || stamp != 0)
        fail($sformatf("lane %0d access to disabled bank %0d: error %0d word %014h stamp %0d", lane, bank, error,
                       word, stamp));
      return;
    end
    if (error) begin
      if (e.write && e.maybe_late && word == 0 && stamp == 0) begin
        drop_candidate(a, e.write_id);
        return;
      end
      fail($sformatf("lane %0d access to line %03h (tag %02h) answered with an error", lane, e.addr, tag));
      return;
    end
    if (e.write) begin
      note($sformatf("lane %0d write response %03h stamp %0d tag %02h", lane, e.addr, stamp, tag));
      if (word != 0)
        fail($sformatf("lane %0d write response to line %03h has word %014h", lane, e.addr, word));
      if (!committed_of_cycle(int'(stamp), int'(e.emulated)) || !committed_between(int'(stamp), e.taken, cycle))
        fail($sformatf("lane %0d write of cycle %0d to line %03h: stamp %0d was not that cycle's committed stamp",
                       lane, e.emulated, e.addr, stamp));
      fill_write_stamp(a, e.write_id, int'(stamp));
      if (e.maybe_late && inflight_count[a] == 0)
        for (int i = 0; i < line_count[a]; i++)
          if (line_version[a][i].write_id == e.write_id) begin
            set_committed(a, line_version[a][i]);
            break;
          end
      if (e.must_hit && last_squash_edge < e.hit_since)
        fail($sformatf("lane %0d write to line %03h hit the signatures (set since %0d) and no squash followed",
                       lane, e.addr, e.hit_since));
    end else begin
      check_read(e, word, int'(stamp), $sformatf("lane %0d", lane));
    end
  endfunction

  // SQUASH NOTICES
  function automatic void squash_notice(int lane, logic [CYCLE_W-1:0] emulated);
    logic matched;
    matched = 0;
    foreach (notice_cycle[lane][i])
      if (notice_cycle[lane][i] == emulated)
        matched = 1;
    if (!matched)
      fail($sformatf("lane %0d squash notice for cycle %0d with no such squash pending", lane, emulated));
    notice_due[lane].delete();
    notice_cycle[lane].delete();
  endfunction

  function automatic void check_notices(longint limit);
    for (int k = 0; k < CHANNELS; k++)
      if (notice_due[k].size() > 0 && cycle - notice_due[k][0] > limit) begin
        if (lane_up[k])
          fail($sformatf("lane %0d got no squash notice within %0d cycles of the squash at %0d", k, limit,
                         notice_due[k][0]));
        notice_due[k].delete();
        notice_cycle[k].delete();
      end
  endfunction

  // END OF RUN
  function automatic int outstanding();
    int count;
    count = 0;
    for (int b = 0; b < BANKS; b++) begin
      foreach (local_pending[b][i])
        if (local_pending[b][i].kind != EXPECT_ANY)
          count++;
      for (int k = 0; k < CHANNELS; k++)
        foreach (remote_pending[k][b][i])
          if (remote_pending[k][b][i].kind != EXPECT_ANY)
            count++;
    end
    return count;
  endfunction

  function automatic void report_outstanding();
    for (int b = 0; b < BANKS; b++) begin
      foreach (local_pending[b][i])
        if (local_pending[b][i].kind != EXPECT_ANY)
          fail($sformatf("local access to line %03h (tag %02h) got no response", local_pending[b][i].addr,
                         local_pending[b][i].tag));
      for (int k = 0; k < CHANNELS; k++)
        foreach (remote_pending[k][b][i])
          if (remote_pending[k][b][i].kind != EXPECT_ANY)
            fail($sformatf("lane %0d access to line %03h (tag %02h) got no response", k,
                           remote_pending[k][b][i].addr, remote_pending[k][b][i].tag));
    end
  endfunction

  // Drops what a core reset left: accesses that will never be answered.
  function automatic void forget_lost();
    for (int b = 0; b < BANKS; b++) begin
      local_pending[b].delete();
      for (int k = 0; k < CHANNELS; k++)
        for (int i = remote_pending[k][b].size() - 1; i >= 0; i--)
          if (remote_pending[k][b][i].kind == EXPECT_ANY)
            remote_pending[k][b].delete(i);
    end
  endfunction

endpackage
