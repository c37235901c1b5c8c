package vmb_scoreboard_pkg;

  import vmb_pkg::*;

  localparam int LINES = 1 << ADDR_W;
  localparam int SOURCES = CHANNELS + 1;
  localparam int LOCAL = CHANNELS;          // source number of the local port
  localparam int CANDIDATES = 4;
  localparam int PASS_CYCLES = 4096;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // RUN
  int errors;
  int checked;
  longint cycle;                            // number of the last rising edge of clk_core
  string test_name;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // HASHES
  function automatic logic [7:0] hash0(input logic [ADDR_W-1:0] a, input logic [SEED_W-1:0] s);
    return a[7:0] ^ {a[10:8], a[10:6]} ^ s[7:0];
  endfunction

  function automatic logic [7:0] hash1(input logic [ADDR_W-1:0] a, input logic [SEED_W-1:0] s);
    return {a[4:0], a[10:8]} ^ {a[7:5], 5'b0} ^ s[15:8];
  endfunction

  // REPLAY STATE
  typedef enum int {NORMAL, SQUASHED, RELABELED} label_t;

  logic [7:0]  committed_cycle;
  logic [7:0]  committed_stamp;
  logic [7:0]  runahead_stamp;
  logic [7:0]  next_stamp;
  label_t      label_state;
  longint      init_end;                    // first edge after the initialization pass, NEVER while unknown
  longint      next_pass_start;
  logic        in_reset;                    // core reset or initialization pass
  logic        advance_pending;
  longint      advance_taken;
  int          advances;
  int          squashes;
  int          relabels;
  longint      last_squash_edge;
  longint      last_clear_edge;

  // Cycles that the local port stays closed after a taken cyc_advance and after lf_squash
  int          advance_closed_total;
  int          advance_closed_count;
  int          advance_closed_max;
  int          squash_closed_total;
  int          squash_closed_count;

  // Committed stamps with the edge from which each was held
  logic [7:0]  history_stamp[$];
  longint      history_from[$];

  // CONFIGURATION
  logic [BANKS-1:0]  bank_enable;
  logic [SEED_W-1:0] configured_seed;
  logic [SEED_W-1:0] active_seed;
  logic [SEED_W-1:0] previous_seed;         // configured seed before the last change
  longint            config_changed;        // cycle of the last configuration flit sent
  logic              seed_uncertain;        // the signatures were cleared while a new seed was on its way

  // SIGNATURES (edge of insertion, NEVER when clear)
  longint signature0[256];
  longint signature1[256];

  // LINES
  typedef struct {
    logic [DATA_W-1:0] word;
    int                stamp;               // -1 until the write's response gives it
    int                write_id;
    longint            written;
  } version_t;

  int       line_count[LINES];              // 0: unknown, any word is accepted
  version_t line_version[LINES][CANDIDATES];
  logic     runahead_valid[LINES];
  logic [DATA_W-1:0] runahead_word[LINES];
  int       runahead_owner[LINES];          // stamp of the run-ahead version
  int       runahead_lines[$];
  int       write_ids;

  // EXPECTED RESPONSES
  typedef enum int {EXPECT_DONE, EXPECT_ERROR, EXPECT_ANY} expect_kind_t;

  typedef struct {
    int                source;
    logic [TAG_W-1:0]  tag;
    logic              write;
    logic [ADDR_W-1:0] addr;
    logic [DATA_W-1:0] data;
    logic [CYCLE_W-1:0] emulated;
    expect_kind_t      kind;
    int                own_stamp;           // local write: exact stamp
    int                count;
    version_t          version[CANDIDATES];
    int                write_id;
    longint            taken;
    logic              lookup;              // remote write of the committed cycle
    logic              must_hit;
    longint            hit_since;           // latest insertion of the two bits that made must_hit
    logic              maybe_late;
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
    e.lookup = 0;
    e.must_hit = 0;
    e.hit_since = NEVER;
    e.maybe_late = 0;
    return e;
  endfunction

  expect_t local_pending[BANKS][$];
  expect_t remote_pending[CHANNELS][BANKS][$];
  int      local_responses;
  int      remote_responses[CHANNELS];
  int      local_taken_count;
  int      remote_sent_count;

  // Reads and writes of the committed cycle still in flight, for explaining a squash
  expect_t lookups[$];

  // Local reads taken and not yet inserted: edge of insertion and address
  longint  insert_edge[$];
  int      insert_addr[$];
  int      insert_stamp[$];

  // Squashes not yet announced on each lane
  longint  notice_due[CHANNELS][$];
  logic [CYCLE_W-1:0] notice_cycle[CHANNELS][$];
  logic    lane_up[CHANNELS];

  // SETUP
  function automatic logic seed_settled();
    return cycle - config_changed > 200;
  endfunction

  // A configuration flit has been sent on some lane. Accesses near the change may see either setting.
  function automatic void configure(logic [BANKS-1:0] enables, logic [SEED_W-1:0] seed);
    if (enables == bank_enable && seed == configured_seed)
      return;
    note($sformatf("configuration: bank enables %02h, seed %04h", enables, seed));
    if (enables != bank_enable)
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

  function automatic void clear_signatures(longint edge_number);
    for (int i = 0; i < 256; i++) begin
      signature0[i] = NEVER;
      signature1[i] = NEVER;
    end
    last_clear_edge = edge_number;
    seed_uncertain = !seed_settled();
    active_seed = configured_seed;
  endfunction

  function automatic void push_history(longint edge_number);
    history_stamp.push_back(committed_stamp);
    history_from.push_back(edge_number);
  endfunction

  // Core reset seen at the pin: every line returns to word 0 under stamp 0 when the pass ends.
  function automatic void core_reset();
    in_reset = 1;
    init_end = NEVER;
    next_pass_start = NEVER;
    advance_pending = 0;
    for (int a = 0; a < LINES; a++) begin
      line_count[a] = 1;
      line_version[a][0] = '{word: '0, stamp: 0, write_id: 0, written: cycle};
      runahead_valid[a] = 0;
    end
    runahead_lines.delete();
    insert_edge.delete();
    insert_addr.delete();
    insert_stamp.delete();
    lookups.delete();
    for (int b = 0; b < BANKS; b++)
      foreach (local_pending[b][i])
        local_pending[b][i].kind = EXPECT_ANY;
    // Remote accesses still in a channel queue are performed after the pass, others are lost.
    for (int k = 0; k < CHANNELS; k++)
      for (int b = 0; b < BANKS; b++)
        foreach (remote_pending[k][b][i]) begin
          remote_pending[k][b][i].kind = EXPECT_ANY;
          if (remote_pending[k][b][i].write)
            add_committed(int'(remote_pending[k][b][i].addr),
                          '{word: remote_pending[k][b][i].data, stamp: -2, write_id: 0, written: cycle});
        end
  endfunction

  function automatic void initialization_done(longint edge_number);
    in_reset = 0;
    init_end = edge_number;
    next_pass_start = edge_number;
    committed_cycle = 0;
    committed_stamp = 0;
    runahead_stamp = 1;
    next_stamp = 2;
    label_state = NORMAL;
    history_stamp.delete();
    history_from.delete();
    push_history(edge_number);
    clear_signatures(edge_number);
    for (int b = 0; b < BANKS; b++)
      local_pending[b].delete();
    note($sformatf("initialization pass over at edge %0d", edge_number));
  endfunction

  function automatic void start();
    errors = 0;
    write_ids = 0;
    bank_enable = '1;
    configured_seed = '0;
    previous_seed = '0;
    active_seed = '0;
    config_changed = 0;
    last_squash_edge = -100;
    core_reset();
    for (int k = 0; k < CHANNELS; k++)
      lane_up[k] = 0;
  endfunction

  // STAMP CHECKS
  function automatic logic committed_between(int stamp, longint from_edge, longint to_edge);
    for (int i = 0; i < history_stamp.size(); i++) begin
      longint held_to;
      held_to = (i + 1 < history_stamp.size()) ? history_from[i + 1] : NEVER;
      if (history_stamp[i] == stamp && history_from[i] <= to_edge && held_to > from_edge)
        return 1;
    end
    return 0;
  endfunction

  // The scrubber puts the committed stamp on every line it steps over, so a version read later may carry any
  // committed stamp held since it was written.
  function automatic logic version_stamp_ok(version_t v, int stamp, longint now);
    if (v.stamp >= 0 && v.stamp == stamp)
      return 1;
    if (v.stamp < 0)
      return committed_between(stamp, v.written, now);
    return committed_between(stamp, v.written, now);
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

  function automatic void forget_line(int a);
    line_count[a] = 0;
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
        return;
      end
  endfunction

  function automatic void read_expectation(ref expect_t e);
    int a;
    a = int'(e.addr);
    e.count = line_count[a];
    for (int i = 0; i < line_count[a]; i++)
      e.version[i] = line_version[a][i];
  endfunction

  // EVENTS AT EDGES
  function automatic void squash_edge(longint edge_number);
    squashes++;
    note($sformatf("squash edge %0d: stamp %0d squashed, cycle %0d", edge_number, runahead_stamp,
                   committed_cycle + 8'd1));
    runahead_stamp = next_stamp;
    next_stamp = next_stamp + 1;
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
    committed_cycle = committed_cycle + 1;
    committed_stamp = runahead_stamp;
    runahead_stamp = next_stamp;
    next_stamp = next_stamp + 1;
    label_state = NORMAL;
    advance_pending = 0;
    push_history(edge_number);
    clear_signatures(edge_number);
    foreach (runahead_lines[i]) begin
      int a;
      a = runahead_lines[i];
      if (runahead_valid[a])
        set_committed(a, '{word: runahead_word[a], stamp: runahead_owner[a], write_id: 0, written: edge_number});
      runahead_valid[a] = 0;
    end
    runahead_lines.delete();
  endfunction

  function automatic void pass_start_edge(longint edge_number);
    if (label_state == SQUASHED) begin
      relabels++;
      committed_stamp = next_stamp;
      next_stamp = next_stamp + 1;
      label_state = RELABELED;
      push_history(edge_number);
      note($sformatf("relabel at pass start %0d: committed stamp %0d", edge_number, committed_stamp));
    end
  endfunction

  function automatic void insert_due(longint edge_number);
    while (insert_edge.size() > 0 && insert_edge[0] <= edge_number) begin
      int a;
      a = insert_addr.pop_front();
      void'(insert_edge.pop_front());
      if (insert_stamp.pop_front() == int'(runahead_stamp) && last_clear_edge < edge_number) begin
        logic [7:0] h0, h1;
        h0 = hash0(a[ADDR_W-1:0], active_seed);
        h1 = hash1(a[ADDR_W-1:0], active_seed);
        if (signature0[h0] == NEVER)
          signature0[h0] = edge_number;
        if (signature1[h1] == NEVER)
          signature1[h1] = edge_number;
      end
    end
  endfunction

  // Whether a remote write would hit with the signatures as they stand, and since which edge.
  function automatic longint hit_since(logic [ADDR_W-1:0] a, logic [SEED_W-1:0] seed);
    longint t0, t1;
    t0 = signature0[hash0(a, seed)];
    t1 = signature1[hash1(a, seed)];
    if (t0 == NEVER || t1 == NEVER)
      return NEVER;
    return (t0 > t1) ? t0 : t1;
  endfunction


  // A squash must have a remote write of the committed cycle in flight that hits.
  function automatic void explain_squash(longint hit_cycle);
    if (seed_uncertain)
      return;
    foreach (lookups[i]) begin
      if (lookups[i].taken < hit_cycle) begin
        if (hit_since(lookups[i].addr, active_seed) <= hit_cycle)
          return;
        if (!seed_settled() && hit_since(lookups[i].addr, previous_seed) <= hit_cycle)
          return;
      end
    end
    fail("lf_squash with no remote write of the committed cycle in flight that hits the signatures");
  endfunction

  // LOCAL PORT
  function automatic logic [7:0] line_bank(logic [ADDR_W-1:0] a);
    return 8'(a[BANK_W-1:0]);
  endfunction

  function automatic void local_take(logic write, logic [ADDR_W-1:0] addr, logic [DATA_W-1:0] data,
                                     logic [TAG_W-1:0] tag, longint edge_number);
    expect_t e;
    int a;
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
    if (!bank_enable[addr[BANK_W-1:0]]) begin
      e.kind = (cycle - config_changed > 200) ? EXPECT_ERROR : EXPECT_ANY;
    end else begin
      e.kind = EXPECT_DONE;
      if (write) begin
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
    end
    local_pending[addr[BANK_W-1:0]].push_back(e);
  endfunction

  function automatic void check_read(expect_t e, logic [DATA_W-1:0] word, int stamp, string who);
    if (e.count == 0)
      return;
    for (int i = 0; i < e.count; i++)
      if (e.version[i].word == word) begin
        version_t v;
        v = e.version[i];
        if (v.stamp < 0) begin
          // The write's own response has not come yet, so its stamp is taken from the history.
          if (!committed_between(stamp, v.written, cycle))
            fail($sformatf("%s read of line %03h: stamp %0d was never committed since the write", who, e.addr,
                           stamp));
        end else if (!version_stamp_ok(v, stamp, cycle)) begin
          fail($sformatf("%s read of line %03h: stamp %0d, expected %0d or a later committed stamp", who,
                         e.addr, stamp, v.stamp));
        end
        return;
      end
    fail($sformatf("%s read of line %03h: word %014h, expected %014h%s", who, e.addr, word, e.version[0].word,
                   e.count > 1 ? " or another candidate" : ""));
  endfunction

  function automatic void local_response(logic [127:0] response);
    logic [TAG_W-1:0] tag;
    logic write, error;
    logic [DATA_W-1:0] word;
    int stamp;
    int bank;
    int found;
    expect_t e;
    tag = response[LF_TAG_LO +: TAG_W];
    write = response[LF_WRITE];
    error = response[LF_ERROR];
    word = response[LF_DATA_LO +: DATA_W];
    stamp = int'(response[LF_STAMP_LO +: STAMP_W]);
    local_responses++;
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
    if (mode == 3) begin
      // Sent before the link was seen up: the channel may or may not take it.
      e.kind = EXPECT_ANY;
      if (write)
        add_committed(a, '{word: data, stamp: -2, write_id: 0, written: cycle});
    end else if (!bank_enable[addr[BANK_W-1:0]]) begin
      e.kind = (cycle - config_changed > 200) ? EXPECT_ERROR : EXPECT_ANY;
    end else if (write) begin
      version_t v;
      write_ids++;
      e.write_id = write_ids;
      v = '{word: data, stamp: -1, write_id: write_ids, written: cycle};
      e.kind = EXPECT_DONE;
      e.maybe_late = (mode == 2);
      if (mode == 2)
        add_committed(a, v);
      else
        set_committed(a, v);
      if (mode == 0) begin
        longint since;
        e.lookup = 1;
        since = hit_since(addr, active_seed);
        e.must_hit = seed_settled() && !seed_uncertain && since != NEVER;
        e.hit_since = since;
        lookups.push_back(e);
      end
    end else begin
      e.kind = EXPECT_DONE;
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

  // An access lost on the link gets no response and changes nothing.
  function automatic void remote_lost(int lane, logic [TAG_W-1:0] tag);
    for (int b = 0; b < BANKS; b++)
      foreach (remote_pending[lane][b][i])
        if (remote_pending[lane][b][i].tag == tag) begin
          expect_t e;
          e = remote_pending[lane][b][i];
          if (e.write)
            drop_candidate(int'(e.addr), e.write_id);
          remote_pending[lane][b].delete(i);
          retire_lookup(lane, tag);
          return;
        end
  endfunction

  // After a link reset no response of the old epoch may arrive, but its accesses already taken are performed.
  function automatic void link_reset(int lane);
    for (int b = 0; b < BANKS; b++) begin
      foreach (remote_pending[lane][b][i]) begin
        expect_t e;
        e = remote_pending[lane][b][i];
        if (e.write && e.kind != EXPECT_ERROR) begin
          drop_candidate(int'(e.addr), e.write_id);
          add_committed(int'(e.addr), '{word: e.data, stamp: -2, write_id: 0, written: e.taken});
          // Keep the old word too: a write still in the channel's queue is dropped.
        end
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
    bank = -1;
    for (int b = 0; b < BANKS && bank < 0; b++)
      foreach (remote_pending[lane][b][i])
        if (remote_pending[lane][b][i].tag == tag && bank < 0) begin
          bank = b;
          position = i;
        end
    remote_responses[lane]++;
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

    if (e.kind == EXPECT_ANY) begin
      if (e.write && !error)
        fill_write_stamp(int'(e.addr), e.write_id, int'(stamp));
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
        drop_candidate(int'(e.addr), e.write_id);
        return;
      end
      fail($sformatf("lane %0d access to line %03h (tag %02h) answered with an error", lane, e.addr, tag));
      return;
    end
    if (e.write) begin
      if (word != 0)
        fail($sformatf("lane %0d write response to line %03h has word %014h", lane, e.addr, word));
      if (!committed_between(int'(stamp), e.taken, cycle))
        fail($sformatf("lane %0d write to line %03h: stamp %0d was not the committed stamp while in flight", lane,
                       e.addr, stamp));
      fill_write_stamp(int'(e.addr), e.write_id, int'(stamp));
      if (e.maybe_late) begin
        // Performed, so the older words of the line are gone.
        for (int i = 0; i < line_count[int'(e.addr)]; i++)
          if (line_version[int'(e.addr)][i].write_id == e.write_id)
            set_committed(int'(e.addr), line_version[int'(e.addr)][i]);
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

endpackage
