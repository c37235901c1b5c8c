const
  -- SWITCHES
  -- Each one set to false brings back the plan's rule before that finding.
  FIX_R2: true;         -- drain through T5
  FIX_R3: true;         -- lf_req_ready low while an advance is pending
  FIX_R4: true;         -- cycle numbers on the link
  FIX_R7: true;         -- reserved scrub slot and held advance
  FIX_C1: true;         -- initialization pass
  FIX_C2: true;         -- drain covers remote writes in T0 and T1
  FIX_C3: true;         -- accesses and pulses in the lf_squash cycle belong to the squashed cycle
  FIX_C5: true;         -- stamp reserve at the local port
  FIX_RELABEL: true;    -- relabel at a pass start
  FIX_STAMP_BITS: true; -- one squashed bit a stamp, in place of the squash entries and their ranges
  FIX_CLEAR_BITS: true; -- the bits of the new run-ahead and committed stamps are cleared at every edge
  FIX_HELD_WRITE: true; -- a local write is suppressed by its squashed bit as well as by its own stamp

  -- SIZES
  -- Two squash entries run out while two stamps are free only from seven stamps on.
  NS: FIX_STAMP_BITS ? 5 : 7;  -- stamps, modulo
  NL: 2;                -- rows of the bank
  DATA_ROWS: 1;         -- rows with SRAM contents, the others only feed the signatures
  NE: 2;                -- squash entries, FIX_STAMP_BITS off only
  K: 4;                 -- scrub period, one reserved slot in K
  QL: 2;                -- local accesses between T0 and grant
  QR: 1;                -- remote queue entries
  SHORT_WAITS: true;    -- off: the channel's queue head waits for credit, and row 1 is a line of another bank

type
  stamp_t: 0..NS-1;
  line_t: 0..NL-1;
  data_line_t: 0..DATA_ROWS-1;
  data_t: 0..1;
  slot_t: 0..K-1;
  entry_t: 0..NE-1;
  offset_t: -1..1;

  class_t: enum { COMMITTED, RUNAHEAD, SQUASHED };
  label_t: enum { NORMAL, SQUASH_SINCE, RELABELED };
  entry_state_t: enum { FREE, ACTIVE, DRAINING };
  kind_t: enum { LREAD, LWRITE, RWRITE, SCRUB };
  attempt_t: enum { CUR, NEXT, DEAD };

  version_t: record
    st: stamp_t;
    w: data_t;
  end;

  row_t: record
    cur: version_t;
    nxt: version_t;
  end;

  -- att is ghost state: the attempt that the cluster meant the access for.
  -- dead is the design's squashed bit, which only a queue entry and the issue
  -- slot hold. Past T1 a read's stamp and bit are left undefined, since only a
  -- write uses them. The taken-while-pending bit (used only with FIX_R3 off) is
  -- att = NEXT.
  local_t: record
    valid: boolean;
    write: boolean;
    line: line_t;
    data: data_t;
    stamp: stamp_t;
    dead: boolean;
    att: attempt_t;
    ahead: 0..QR;       -- remote queue entries enqueued before it
  end;

  -- A remote access is a write of row 0. gd is ghost state: the write's emulated
  -- cycle less the committed one.
  remote_t: record
    valid: boolean;
    data: data_t;
    wait: boolean;
    late: boolean;
    wst: stamp_t;       -- stamp carried on the link, FIX_R4 off only
    gd: offset_t;
    fresh: boolean;     -- enqueued at the last edge, looks up now
  end;

  stage_t: record
    valid: boolean;
    kind: kind_t;
    line: line_t;
    data: data_t;
    stamp: stamp_t;
    dead: boolean;
    att: attempt_t;
    gd: offset_t;
  end;

  squash_entry_t: record
    state: entry_state_t;
    first: stamp_t;
    last: stamp_t;
    hole: boolean;      -- first + 1 is the relabel's committed stamp, not squashed
  end;

  ghost_version_t: record
    valid: boolean;
    w: data_t;
  end;

var
  -- SRAM
  mem: array [data_line_t] of row_t;

  -- REPLAY CONTROL
  committed_stamp: stamp_t;
  runahead_stamp: stamp_t;
  next_stamp: stamp_t;
  floor_stamp: stamp_t;
  pass_floor: stamp_t;
  label_state: label_t;
  squashed_bits: array [stamp_t] of boolean;
  entry: array [entry_t] of squash_entry_t;
  newest_entry: entry_t;
  sig: array [line_t] of boolean;
  advance_pending: boolean;
  squash_reg: boolean;
  ready: boolean;       -- lf_req_ready, but for the room of this bank's queue
  room: boolean;        -- this bank's part of the local queue has room
  slot: slot_t;
  scrub_row: line_t;

  -- PIPELINE
  lt0: local_t;
  lt1: local_t;
  lq: array [0..QL-1] of local_t;
  lqn: 0..QL;
  rt0: remote_t;
  rt1: remote_t;
  rq: array [0..QR-1] of remote_t;
  rqn: 0..QR;
  t3: stage_t;
  t4: stage_t;
  t5_drains: boolean;  -- T5 holds an access that the drain waits for

  -- GHOST
  g_com: array [data_line_t] of data_t;
  g_ra: array [data_line_t] of ghost_version_t;
  g_nx: array [data_line_t] of ghost_version_t;
  g_read: array [data_line_t] of boolean;
  g_doom: boolean;
  g_pend: boolean;
  g_wait: boolean;
  g_word: data_t;       -- word of the channel's next write
  g_replay: boolean;    -- squashed cycle not yet replayed by any access

-- HELPERS

function in_range(s: stamp_t; first: stamp_t; last: stamp_t): boolean;
begin
  return (s - first + NS) % NS <= (last - first + NS) % NS;
end;

function squashed(s: stamp_t): boolean;
begin
  if FIX_STAMP_BITS then
    return squashed_bits[s];
  endif;
  for i: entry_t do
    if entry[i].state != FREE then
      if in_range(s, entry[i].first, entry[i].last)
         & !(entry[i].hole & s = (entry[i].first + 1) % NS) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function class_of(s: stamp_t): class_t;
begin
  if s = runahead_stamp then
    return RUNAHEAD;
  endif;
  if squashed(s) then
    return SQUASHED;
  endif;
  return COMMITTED;
end;

function free_stamps(): 0..NS;
begin
  return (floor_stamp - next_stamp + NS) % NS;
end;

function in_window(s: stamp_t): boolean;
begin
  return (s - floor_stamp + NS) % NS < NS - free_stamps();
end;

function selected(l: data_line_t): data_t;
begin
  if class_of(mem[l].nxt.st) = COMMITTED then
    return mem[l].nxt.w;
  endif;
  return mem[l].cur.w;
end;

function carried(s: stamp_t): boolean;
begin
  return exists l: data_line_t do mem[l].cur.st = s | mem[l].nxt.st = s endexists;
end;

function free_entry_exists(): boolean;
begin
  return exists i: entry_t do entry[i].state = FREE endexists;
end;

-- With FIX_STAMP_BITS off, the newest range grows while its cycle is squashed
-- again within a pass. A relabel before the squash leaves its committed stamp
-- after the range's only stamp, and the range then grows over it as a hole.
procedure squash_range();
var
  found: boolean;
begin
  found := false;
  if entry[newest_entry].state = ACTIVE & label_state = SQUASH_SINCE then
    if (entry[newest_entry].last + 1) % NS != runahead_stamp then
      assert entry[newest_entry].first = entry[newest_entry].last
             & (entry[newest_entry].last + 2) % NS = runahead_stamp
             & (entry[newest_entry].last + 1) % NS = committed_stamp
             "a range grows over more than the relabel's committed stamp";
      entry[newest_entry].hole := true;
    endif;
    entry[newest_entry].last := runahead_stamp;
    found := true;
  endif;
  assert found | free_entry_exists() "squash finds no free entry";
  for i: entry_t do
    if !found & entry[i].state = FREE then
      entry[i].state := ACTIVE;
      entry[i].first := runahead_stamp;
      entry[i].last := runahead_stamp;
      entry[i].hole := false;
      newest_entry := i;
      found := true;
    endif;
  endfor;
end;

procedure allocate(var s: stamp_t);
begin
  assert !carried(next_stamp) "allocated stamp is still carried by a line";
  assert next_stamp != committed_stamp & next_stamp != runahead_stamp "allocated stamp is in use";
  s := next_stamp;
  next_stamp := (next_stamp + 1) % NS;
end;

procedure clear_local(var a: local_t);
begin
  undefine a;
  a.valid := false;
end;

procedure clear_remote(var a: remote_t);
begin
  undefine a;
  a.valid := false;
end;

procedure clear_stage(var a: stage_t);
begin
  undefine a;
  a.valid := false;
end;

-- A squash edge ends the attempt of every local access in flight, and sets the
-- squashed bit of those in the queue and in the issue slot.
procedure kill_local(var a: local_t; marked: boolean);
begin
  if a.valid then
    if marked & a.write & FIX_C3 & FIX_HELD_WRITE then
      a.dead := true;
    endif;
    a.att := DEAD;
  endif;
end;

procedure kill_stage(var a: stage_t; marked: boolean);
begin
  if a.valid & (a.kind = LREAD | a.kind = LWRITE) then
    if marked & a.kind = LWRITE & FIX_C3 & FIX_HELD_WRITE then
      a.dead := true;
    endif;
    a.att := DEAD;
  endif;
end;

procedure age_local(var a: local_t);
begin
  if a.valid then
    if a.att = CUR then
      a.att := DEAD;
    elsif a.att = NEXT then
      a.att := CUR;
    endif;
  endif;
end;

procedure age_stage(var a: stage_t);
begin
  if a.valid then
    if a.kind = LREAD | a.kind = LWRITE then
      if a.att = CUR then
        a.att := DEAD;
      elsif a.att = NEXT then
        a.att := CUR;
      endif;
    elsif a.kind = RWRITE then
      if a.gd > -1 then
        a.gd := a.gd - 1;
      endif;
    endif;
  endif;
end;

procedure age_remote(var a: remote_t);
begin
  if a.valid then
    if a.gd > -1 then
      a.gd := a.gd - 1;
    endif;
  endif;
end;

function local_drains(a: local_t): boolean;
begin
  if !a.valid then
    return false;
  endif;
  return FIX_R3 | a.att != NEXT;
end;

function stage_drains(a: stage_t): boolean;
begin
  if !a.valid then
    return false;
  endif;
  if a.kind = RWRITE then
    return true;
  endif;
  if a.kind = LREAD | a.kind = LWRITE then
    return FIX_R3 | a.att != NEXT;
  endif;
  return false;
end;

-- A remote write in T0 that is of the committed cycle now.
function rt0_committed(): boolean;
begin
  if !rt0.valid then
    return false;
  endif;
  if rt0.late then
    return false;
  endif;
  if FIX_R4 then
    return !rt0.wait;
  endif;
  return rt0.wst = committed_stamp;
end;

-- Stamps are kept relative to floor_stamp, which is always 0, so that states that
-- differ only by a rotation of the stamps are stored once.
procedure shift(var s: stamp_t; d: stamp_t);
begin
  s := (s - d + NS) % NS;
end;

procedure rebase(d: stamp_t);
var
  bits: array [stamp_t] of boolean;
begin
  for i: data_line_t do
    shift(mem[i].cur.st, d);
    shift(mem[i].nxt.st, d);
  endfor;
  shift(committed_stamp, d);
  shift(runahead_stamp, d);
  shift(next_stamp, d);
  shift(pass_floor, d);

  -- The bits of the stamps that the new floor frees are left undefined, because
  -- nothing reads them before their allocation clears them. A stamp allocated at
  -- this edge has its bit cleared only at the end of the edge.
  if FIX_STAMP_BITS then
    undefine bits;
    for s: stamp_t do
      if (in_window(s) | !FIX_CLEAR_BITS) & !isundefined(squashed_bits[(s + d) % NS]) then
        bits[s] := squashed_bits[(s + d) % NS];
      endif;
    endfor;
    squashed_bits := bits;
  else
    for i: entry_t do
      if entry[i].state != FREE then
        shift(entry[i].first, d);
        shift(entry[i].last, d);
      endif;
    endfor;
  endif;

  if FIX_C3 then
    if lt0.valid then
      shift(lt0.stamp, d);
    endif;
    if lt1.valid then
      shift(lt1.stamp, d);
    endif;
  endif;
  for i: 0..QL-1 do
    if i < lqn then
      if lq[i].write then
        shift(lq[i].stamp, d);
      endif;
    endif;
  endfor;
  if t3.valid then
    if t3.kind = LWRITE then
      shift(t3.stamp, d);
    endif;
  endif;
  if t4.valid then
    if t4.kind = LWRITE then
      shift(t4.stamp, d);
    endif;
  endif;
  if !FIX_R4 then
    if rt0.valid then
      shift(rt0.wst, d);
    endif;
  endif;
end;

-- ONE CLOCK CYCLE

-- Each firing is one clk_core cycle of one bank pair. lop is the local port's offer
-- (none, read of row 0 or 1, write of word 1 to row 0) and rop the channel's (none,
-- write of the committed cycle, write of the next cycle). Only row 0 has SRAM
-- contents, and reads of row 1 only feed the signatures. A lookup hits on its own
-- row's bit alone. The channel writes 0 and 1 in turn, so that two writes in a row
-- differ, and its port takes a request only at the edge after an odd slot, as a
-- half-rate port would. The arbiter prefers the local port. The guard drops inputs
-- that would make no difference.
--
-- With SHORT_WAITS off, row 1 stands for a line of another bank. Its reads feed the
-- signatures at T1 and leave, and other channels' committed-cycle writes of it look
-- up in any cycle (waits 2 and 3). The channel's queue head may wait for response
-- credit while a local read waits for it (waits 1 and 3), so the local accesses
-- behind that read can wait for any number of passes. To stay within the time
-- limit the cluster then makes no advance and the channel sends no next-cycle
-- write.
ruleset lop: 0..3; adv: boolean; rop: 0..2; waits: 0..(SHORT_WAITS ? 0 : 3) do
rule "cycle"
  (rop = 0 | slot % 2 = 1)
  & (!adv | (!g_wait & !g_replay))
  & (lop = 0 | ready)
  & (lop = 0 | (!SHORT_WAITS & lop = 2) | room)
  & (rop = 0 | !rt0.valid | rt0.late | (FIX_R4 ? !rt0.wait : true))
  & (SHORT_WAITS | (!adv & rop != 2))
  & (waits < 2 | (sig[1] & !squash_reg))
  & (waits % 2 = 0 | (rqn > 0 & lqn > 0 & !lq[0].write & lq[0].ahead > 0))
==>
var
  l: line_t;
  c: class_t;
  v: data_t;
  s: stamp_t;
  pass_start: boolean;
  hit: boolean;
  squash_now: boolean;
  apply_now: boolean;
  drain_empty: boolean;
  held: boolean;
  next_slot: slot_t;
  no_write: boolean;
  local_ok: boolean;
  remote_ok: boolean;
  grant: 0..3;
  rq_left: 0..QR;
  rt1_moves: boolean;
  rt0_goes: boolean;
  rt0_free: boolean;
  local_take: boolean;
  remote_take: boolean;
  pending_before: boolean;
  ready_before: boolean;
  squash_before: boolean;
  relabel: boolean;
  r: boolean;
  occupancy: 0..QL + 2;
begin
  pending_before := advance_pending;
  ready_before := ready;
  squash_before := squash_reg;

  -- T4 ACTION
  if t4.valid then
    l := t4.line;
    if l < DATA_ROWS then
    switch t4.kind
    case LREAD:
      v := selected(l);
      if t4.att = CUR then
        assert v = g_com[l] "local read returned a version other than the committed one";
        g_read[l] := true;
      elsif t4.att = NEXT then
        if g_ra[l].valid then
          assert v = g_ra[l].w "local read of the next cycle missed the run-ahead cycle's write";
        else
          assert v = g_com[l] "local read of the next cycle returned a wrong version";
        endif;
      endif;
    case LWRITE:
      r := t4.stamp = runahead_stamp;
      if FIX_C3 & FIX_HELD_WRITE then
        r := r & !t4.dead;
      endif;
      if FIX_C3 then
        assert !r | t4.att != DEAD "a write of a squashed cycle is written";
      endif;
      if r then
        c := class_of(mem[l].nxt.st);
        if c = COMMITTED then
          mem[l].cur := mem[l].nxt;
        endif;
        mem[l].nxt.st := runahead_stamp;
        mem[l].nxt.w := t4.data;
      endif;
    case RWRITE:
      assert t4.gd = 0 "remote write performed in another emulated cycle";
      c := class_of(mem[l].nxt.st);
      if c = RUNAHEAD then
        mem[l].cur.st := committed_stamp;
        mem[l].cur.w := t4.data;
      elsif c = COMMITTED then
        mem[l].cur := mem[l].nxt;
        mem[l].nxt.st := committed_stamp;
        mem[l].nxt.w := t4.data;
      else
        mem[l].nxt.st := committed_stamp;
        mem[l].nxt.w := t4.data;
      endif;
      g_com[l] := t4.data;
      if g_read[l] then
        g_doom := true;
      endif;
    case SCRUB:
      c := class_of(mem[l].nxt.st);
      if c = COMMITTED then
        mem[l].cur.st := committed_stamp;
        mem[l].cur.w := mem[l].nxt.w;
        mem[l].nxt := mem[l].cur;
      elsif c = RUNAHEAD then
        mem[l].cur.st := committed_stamp;
      else
        mem[l].cur.st := committed_stamp;
        mem[l].nxt := mem[l].cur;
      endif;
    endswitch;
    endif;
  endif;

  -- T2 LOOKUP
  hit := false;
  for i: 0..QR-1 do
    if i < rqn then
      if rq[i].fresh then
        if sig[0] then
          hit := true;
        endif;
      endif;
    endif;
  endfor;
  if waits >= 2 then
    hit := true;
  endif;
  if squash_reg then
    hit := false;
  endif;

  -- SQUASH AND ADVANCE DECISIONS
  squash_now := squash_reg;
  drain_empty := true;
  if local_drains(lt0) | local_drains(lt1) then
    drain_empty := false;
  endif;
  for i: 0..QL-1 do
    if i < lqn then
      if local_drains(lq[i]) then
        drain_empty := false;
      endif;
    endif;
  endfor;
  if rqn > 0 | waits >= 2 then
    drain_empty := false;
  endif;
  if FIX_C2 then
    if rt0_committed() then
      drain_empty := false;
    endif;
    if rt1.valid then
      drain_empty := false;
    endif;
  endif;
  if FIX_R2 then
    if stage_drains(t3) | stage_drains(t4) | t5_drains then
      drain_empty := false;
    endif;
  endif;
  apply_now := advance_pending & !squash_reg & drain_empty;
  if FIX_R7 & free_stamps() = 0 then
    apply_now := false;
  endif;

  -- T2 ARBITRATION FOR THE NEXT ISSUE SLOT
  held := t3.valid & (t3.kind = LWRITE | t3.kind = RWRITE | t3.kind = SCRUB);
  next_slot := (slot + 1) % K;
  grant := 0;
  if !held then
    if FIX_R7 & next_slot = 0 then
      grant := 3;
    else
      no_write := FIX_R7 & next_slot = K - 1;
      local_ok := false;
      if lqn > 0 then
        local_ok := !(no_write & lq[0].write);
        if !lq[0].write then
          if lq[0].ahead > 0 then
            local_ok := false;
          endif;
        endif;
      endif;
      remote_ok := false;
      if rqn > 0 then
        remote_ok := !no_write & waits % 2 = 0;
      endif;
      if local_ok then
        grant := 1;
      elsif remote_ok then
        grant := 2;
      elsif !FIX_R7 then
        grant := 3;
      endif;
    endif;
  endif;

  -- PORT DECISIONS
  rq_left := rqn;
  if grant = 2 then
    rq_left := rqn - 1;
  endif;
  rt1_moves := rt1.valid & rq_left < QR;
  rt0_goes := false;
  if rt0.valid then
    if !rt0.late then
      if FIX_R4 then
        rt0_goes := !rt0.wait;
      else
        rt0_goes := rt0.wst = committed_stamp;
      endif;
      rt0_goes := rt0_goes & (!rt1.valid | rt1_moves);
    endif;
  endif;
  rt0_free := !rt0.valid | rt0.late | rt0_goes;
  local_take := ready & lop != 0;
  remote_take := rop != 0 & rt0_free & slot % 2 = 1;

  -- PIPELINE SHIFT
  t5_drains := stage_drains(t4);
  t4 := t3;
  clear_stage(t3);
  pass_start := false;
  if grant = 1 then
    t3.valid := true;
    if lq[0].write then
      t3.kind := LWRITE;
    else
      t3.kind := LREAD;
    endif;
    t3.line := lq[0].line;
    if lq[0].write then
      t3.data := lq[0].data;
    endif;
    if lq[0].write then
      t3.stamp := lq[0].stamp;
      if FIX_C3 & FIX_HELD_WRITE then
        t3.dead := lq[0].dead;
      endif;
    endif;
    t3.att := lq[0].att;
    for i: 0..QL-1 do
      if i < QL - 1 then
        lq[i] := lq[i + 1];
      endif;
    endfor;
    clear_local(lq[QL - 1]);
    lqn := lqn - 1;
  elsif grant = 2 then
    t3.valid := true;
    t3.kind := RWRITE;
    t3.data := rq[0].data;
    t3.gd := rq[0].gd;
    t3.line := 0;
    for i: 0..QR-1 do
      if i < QR - 1 then
        rq[i] := rq[i + 1];
      endif;
    endfor;
    clear_remote(rq[QR - 1]);
    rqn := rqn - 1;
    for i: 0..QL-1 do
      if i < lqn then
        if lq[i].ahead > 0 then
          lq[i].ahead := lq[i].ahead - 1;
        endif;
      endif;
    endfor;
  elsif grant = 3 then
    t3.valid := true;
    t3.kind := SCRUB;
    t3.line := scrub_row;
    if scrub_row = 0 then
      pass_start := true;
    endif;
    scrub_row := (scrub_row + 1) % NL;
  endif;

  -- T1: INSERTION AND ENQUEUE
  for i: 0..QR-1 do
    if i < rqn then
      rq[i].fresh := false;
    endif;
  endfor;
  if lt1.valid then
    if !FIX_C3 then
      lt1.stamp := runahead_stamp;
    endif;
    if !lt1.write & !squash_now & !apply_now then
      if lt1.stamp = runahead_stamp then
        sig[lt1.line] := true;
      endif;
    endif;
    if lt1.line = 0 | SHORT_WAITS then
      assert lqn < QL "local queue overflow";
      lq[lqn] := lt1;
      lq[lqn].ahead := rqn;
      if !lt1.write then
        undefine lq[lqn].stamp;
      elsif FIX_C3 & FIX_HELD_WRITE then
        lq[lqn].dead := lt1.stamp != runahead_stamp;
      endif;
      lqn := lqn + 1;
    endif;
    clear_local(lt1);
  endif;
  if rt1_moves then
    rq[rqn] := rt1;
    rq[rqn].fresh := true;
    rqn := rqn + 1;
    clear_remote(rt1);
  endif;

  -- T0
  if rt0.valid then
    if rt0.late then
      clear_remote(rt0);
    elsif rt0_goes then
      rt1 := rt0;
      undefine rt1.wait;
      undefine rt1.wst;
      clear_remote(rt0);
    endif;
  endif;
  lt1 := lt0;
  clear_local(lt0);

  -- TAKES
  if local_take then
    g_replay := false;
    lt0.valid := true;
    lt0.write := lop >= 3;
    if lop >= 3 then
      lt0.line := 0;
      lt0.data := 1;
    else
      lt0.line := lop - 1;
    endif;
    if FIX_C3 then
      lt0.stamp := runahead_stamp;
    endif;
    if advance_pending & !FIX_R3 then
      lt0.att := NEXT;
    else
      lt0.att := CUR;
    endif;
    if lt0.write then
      if lt0.att = CUR then
        g_ra[lt0.line].valid := true;
        g_ra[lt0.line].w := lt0.data;
      else
        g_nx[lt0.line].valid := true;
        g_nx[lt0.line].w := lt0.data;
      endif;
    endif;
  endif;
  if remote_take then
    rt0.valid := true;
    rt0.late := false;
    rt0.data := g_word;
    g_word := 1 - g_word;
    rt0.wait := rop = 2;
    if rt0.wait then
      rt0.gd := 1;
    else
      rt0.gd := 0;
    endif;
    if !FIX_R4 then
      if rt0.wait then
        rt0.wst := runahead_stamp;
      else
        rt0.wst := committed_stamp;
      endif;
    endif;
  endif;

  -- SQUASH EDGE
  if squash_now then
    kill_local(lt0, false);
    kill_local(lt1, false);
    for i: 0..QL-1 do
      if i < lqn then
        kill_local(lq[i], true);
      endif;
    endfor;
    kill_stage(t3, true);
    kill_stage(t4, false);

    if FIX_STAMP_BITS then
      squashed_bits[runahead_stamp] := true;
    else
      squash_range();
    endif;

    allocate(s);
    runahead_stamp := s;
    label_state := SQUASH_SINCE;
    for i: line_t do
      sig[i] := false;
    endfor;
    for i: data_line_t do
      g_read[i] := false;
      g_ra[i].valid := false;
      undefine g_ra[i].w;
      g_nx[i].valid := false;
      undefine g_nx[i].w;
    endfor;
    advance_pending := false;
    g_doom := false;
    g_pend := false;
    g_replay := true;
  endif;

  -- APPLY EDGE
  if apply_now then
    assert g_pend "advance applied that the cluster did not make";
    assert !g_doom "committed cycle read data that a remote write of the cycle before changed afterwards";
    for i: line_t do
      sig[i] := false;
    endfor;
    for i: data_line_t do
      if g_ra[i].valid then
        g_com[i] := g_ra[i].w;
      endif;
      g_ra[i] := g_nx[i];
      g_nx[i].valid := false;
      undefine g_nx[i].w;
      g_read[i] := false;
    endfor;
    committed_stamp := runahead_stamp;
    allocate(s);
    runahead_stamp := s;
    label_state := NORMAL;
    advance_pending := false;
    g_pend := false;

    age_local(lt0);
    age_local(lt1);
    for i: 0..QL-1 do
      if i < lqn then
        age_local(lq[i]);
      endif;
    endfor;
    age_stage(t3);
    age_stage(t4);
    age_remote(rt1);
    for i: 0..QR-1 do
      if i < rqn then
        age_remote(rq[i]);
      endif;
    endfor;
    if rt0.valid then
      if FIX_R4 then
        if rt0.wait then
          rt0.wait := false;
        else
          rt0.late := true;
        endif;
      endif;
      age_remote(rt0);
    endif;
  endif;

  -- CYC_ADVANCE
  if adv then
    if FIX_C3 then
      if !squash_now & !pending_before then
        advance_pending := true;
      endif;
    else
      if !advance_pending & !apply_now then
        advance_pending := true;
      endif;
    endif;
    if !squash_now then
      g_pend := true;
    endif;
  endif;

  -- SCRUB PASS
  -- With the bank pairs stepping in turn, a pass ends at the edge at which the next
  -- one starts, and the end acts first. The last row has no contents here, so the
  -- end can wait for that edge.
  relabel := false;
  if pass_start then
    if !FIX_STAMP_BITS then
      for i: entry_t do
        if entry[i].state = DRAINING then
          entry[i].state := FREE;
          undefine entry[i].first;
          undefine entry[i].last;
          undefine entry[i].hole;
        endif;
      endfor;
    endif;
    rebase(pass_floor);
  endif;
  if pass_start then
    if label_state = SQUASH_SINCE & (free_stamps() >= 1 | !FIX_C5) & FIX_RELABEL then
      allocate(s);
      committed_stamp := s;
      label_state := RELABELED;
      relabel := true;
    endif;
    if !FIX_STAMP_BITS then
      for i: entry_t do
        if entry[i].state = ACTIVE then
          entry[i].state := DRAINING;
        endif;
      endfor;
    endif;
    if label_state = RELABELED then
      pass_floor := runahead_stamp;
    else
      pass_floor := committed_stamp;
    endif;
  endif;
  slot := next_slot;

  -- newest_entry matters only while its entry is active
  if !FIX_STAMP_BITS then
    if entry[newest_entry].state != ACTIVE then
      newest_entry := 0;
    endif;
  endif;

  -- SQUASHED BITS
  -- A stamp is freed with the bit of its squash still set, so the allocation
  -- check reads the bits after the clearing.
  if FIX_STAMP_BITS & FIX_CLEAR_BITS then
    squashed_bits[runahead_stamp] := false;
    squashed_bits[committed_stamp] := false;
  endif;
  if squash_now | apply_now then
    assert !squashed(runahead_stamp) "allocated stamp is still squashed";
  endif;
  if relabel then
    assert !squashed(committed_stamp) "allocated stamp is still squashed";
  endif;

  -- REGISTERS OF THE NEXT CYCLE
  squash_reg := hit;
  occupancy := lqn;
  if lt0.valid & (lt0.line = 0 | SHORT_WAITS) then
    occupancy := occupancy + 1;
  endif;
  if lt1.valid & (lt1.line = 0 | SHORT_WAITS) then
    occupancy := occupancy + 1;
  endif;
  room := occupancy < QL;
  r := !advance_pending | !FIX_R3;
  if FIX_C5 then
    r := r & free_stamps() >= 2;
  endif;
  ready := r & (FIX_STAMP_BITS | free_entry_exists());

  -- The cluster pulses again only after it has seen lf_req_ready high or lf_squash,
  -- and after a squash only once an access of the replay has been taken.
  if adv then
    g_wait := !squash_before;
  else
    g_wait := g_wait & !ready_before & !squash_before;
  endif;
end;
end;

-- START

procedure reset_common();
begin
  committed_stamp := 0;
  runahead_stamp := 1;
  next_stamp := 2;
  floor_stamp := 0;
  pass_floor := 0;
  label_state := NORMAL;
  undefine squashed_bits;
  undefine entry;
  undefine newest_entry;
  if FIX_STAMP_BITS then
    for s: stamp_t do
      if s < next_stamp | !FIX_CLEAR_BITS then
        squashed_bits[s] := false;
      endif;
    endfor;
  else
    for i: entry_t do
      entry[i].state := FREE;
    endfor;
    newest_entry := 0;
  endif;
  advance_pending := false;
  squash_reg := false;
  ready := true;
  room := true;
  slot := 0;
  scrub_row := 0;
  clear_local(lt0);
  clear_local(lt1);
  for i: 0..QL-1 do
    clear_local(lq[i]);
  endfor;
  lqn := 0;
  clear_remote(rt0);
  clear_remote(rt1);
  for i: 0..QR-1 do
    clear_remote(rq[i]);
  endfor;
  rqn := 0;
  clear_stage(t3);
  clear_stage(t4);
  t5_drains := false;
  for i: line_t do
    sig[i] := false;
  endfor;
  for i: data_line_t do
    mem[i].cur.st := 0;
    mem[i].cur.w := 0;
    mem[i].nxt.st := 0;
    mem[i].nxt.w := 0;
    g_read[i] := false;
    undefine g_ra[i];
    g_ra[i].valid := false;
    undefine g_nx[i];
    g_nx[i].valid := false;
  endfor;
  g_doom := false;
  g_pend := false;
  g_wait := false;
  g_word := 0;
  g_replay := false;
end;

-- After the initialization pass every slot holds (0, 0). Without it, line 0's
-- next slot keeps what it held before the reset.
ruleset old_stamp: 0..1; old_word: data_t do
startstate "after reset"
begin
  reset_common();
  if !FIX_C1 then
    mem[0].nxt.st := old_stamp;
    mem[0].nxt.w := old_word;
  endif;
  for i: data_line_t do
    g_com[i] := selected(i);
  endfor;
end;
end;

-- PROPERTIES

invariant "committed data matches the emulation"
  forall i: data_line_t do selected(i) = g_com[i] endforall;

invariant "current slot holds a committed version"
  forall i: data_line_t do class_of(mem[i].cur.st) = COMMITTED endforall;

invariant "line stamps lie in the window"
  forall i: data_line_t do in_window(mem[i].cur.st) & in_window(mem[i].nxt.st) endforall;

invariant "committed and run-ahead stamps differ and lie in the window"
  committed_stamp != runahead_stamp & in_window(committed_stamp) & in_window(runahead_stamp);

invariant "run-ahead stamp is never squashed"
  !squashed(runahead_stamp);

invariant "the local port closes only for a pending advance or the stamp reserve"
  ready = ((!advance_pending | !FIX_R3) & (!FIX_C5 | free_stamps() >= 2));

-- From every state the block can reach one in which no advance is pending, the
-- local port is open and no remote write waits, so nothing is stuck for good.
liveness "no advance pending, the local port open and no remote write waiting"
  !advance_pending & ready & room & (rt0.valid ? !rt0.wait : true);
