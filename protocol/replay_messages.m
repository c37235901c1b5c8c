const
  NC: 4;                -- emulated cycle numbers, modulo
  DEPTH: 2;             -- link queue in each direction
  PARTNER_WRITES: 2;    -- remote writes of one partner cycle

  -- SWITCHES
  FIX_C2: true;         -- drain covers remote writes taken while the advance is pending
  FIX_R4: true;         -- the link carries cycle numbers
  BARRIER_ON_RESPONSES: true;  -- the partner reports a cycle done when its writes are answered

type
  cycle_t: 0..NC-1;
  mode_t: enum { RUN, ADVANCE_SENT };
  to_block_t: enum { READ, WRITE };
  to_partner_t: enum { READ_DONE, WRITE_DONE, REFUSED };

  link_in_t: record
    kind: to_block_t;
    cycle: cycle_t;     -- emulated cycle of the access (with FIX_R4 off, the partner's guess of its stamp)
  end;

  link_out_t: record
    kind: to_partner_t;
  end;

var
  -- REPLAY CONTROL
  committed_cycle: cycle_t;
  stamp_of_runahead: cycle_t;   -- counts squashes and advances, FIX_R4 off only
  committed_label: cycle_t;
  advance_pending: boolean;
  attempt_read: boolean;        -- the run-ahead cycle has reads in the signatures
  taken_writes: 0..DEPTH;   -- remote writes of the committed cycle taken and not performed
  taken_write_cycle: array [0..DEPTH] of cycle_t;

  -- CLUSTER
-- Accesses are single messages. A message that its receiver's state does not
-- expect is an error.
  cluster_cycle: cycle_t;       -- the run-ahead cycle as the cluster sees it
  cluster_mode: mode_t;

  -- PARTNER
  partner_cycle: cycle_t;
  partner_sent: 0..PARTNER_WRITES;
  partner_open: 0..2 * PARTNER_WRITES;   -- writes not yet answered
  partner_done: cycle_t;             -- last cycle that the partner has finished

  -- LINKS
  link_in: array [0..DEPTH-1] of link_in_t;
  link_in_count: 0..DEPTH;
  link_out: array [0..DEPTH-1] of link_out_t;
  link_out_count: 0..DEPTH;
  notice_pending: boolean;           -- a squash notice goes ahead of every response
  notice_cycle: cycle_t;

-- HELPERS

-- Every request takes its response entry when it is taken.
procedure send_out(kind: to_partner_t);
begin
  assert link_out_count < DEPTH "response queue to the partner overflows";
  link_out[link_out_count].kind := kind;
  link_out_count := link_out_count + 1;
end;

function response_room(): boolean;
begin
  return link_out_count + taken_writes < DEPTH;
end;

procedure pop_in();
begin
  for i: 0..DEPTH-1 do
    if i < link_in_count - 1 then
      link_in[i] := link_in[i + 1];
    endif;
  endfor;
  link_in_count := link_in_count - 1;
  undefine link_in[link_in_count];
end;

procedure pop_out();
begin
  for i: 0..DEPTH-1 do
    if i < link_out_count - 1 then
      link_out[i] := link_out[i + 1];
    endif;
  endfor;
  link_out_count := link_out_count - 1;
  undefine link_out[link_out_count];
end;

function next_cycle(c: cycle_t): cycle_t;
begin
  return (c + 1) % NC;
end;

procedure squash();
begin
  assert cluster_cycle = next_cycle(committed_cycle) "squash of a cycle other than the cluster's";
  advance_pending := false;
  attempt_read := false;
  cluster_mode := RUN;
  stamp_of_runahead := next_cycle(stamp_of_runahead);
  -- notices that meet before the first is sent are merged
  notice_pending := true;
  notice_cycle := next_cycle(committed_cycle);
end;

-- CLUSTER

-- An access taken after a pulse tells the cluster that its advance was applied.
ruleset read: boolean do
rule "cluster's access is taken"
  !advance_pending
==>
begin
  if cluster_mode = ADVANCE_SENT then
    cluster_cycle := next_cycle(cluster_cycle);
    cluster_mode := RUN;
  endif;
  assert cluster_cycle = next_cycle(committed_cycle) "cluster and block disagree on the run-ahead cycle";
  if read then
    attempt_read := true;
  endif;
end;
end;

-- The cluster ends its run-ahead cycle once the partner has finished the cycle before.
rule "cluster pulses cyc_advance"
  cluster_mode = RUN & partner_done = committed_cycle & !advance_pending
==>
begin
  cluster_mode := ADVANCE_SENT;
  advance_pending := true;
end;

-- REPLAY CONTROL

rule "advance applied"
  advance_pending & (taken_writes = 0 | !FIX_C2)
==>
begin
  committed_cycle := next_cycle(committed_cycle);
  advance_pending := false;
  attempt_read := false;
  committed_label := stamp_of_runahead;
  stamp_of_runahead := next_cycle(stamp_of_runahead);
end;

rule "block takes a remote read"
  link_in_count > 0 & link_in[0].kind = READ & response_room()
==>
begin
  pop_in();
  send_out(READ_DONE);
end;

ruleset hit: boolean do
rule "block takes a remote write"
  link_in_count > 0 & link_in[0].kind = WRITE & response_room()
==>
var
  d: cycle_t;
  committed: boolean;
  waits: boolean;
begin
  if FIX_R4 then
    d := (link_in[0].cycle + NC - committed_cycle) % NC;
    committed := d = 0;
    waits := d = 1;
  else
    committed := link_in[0].cycle = committed_label;
    waits := !committed;
  endif;
  if committed then
    taken_write_cycle[taken_writes] := committed_cycle;
    taken_writes := taken_writes + 1;
    pop_in();
    if hit & attempt_read then
      squash();
    endif;
  elsif !waits then
    pop_in();
    send_out(REFUSED);
  endif;
end;
end;

-- The partner's cycle for a write is the partner's cycle when it sent it; the
-- block performs the write in the committed cycle that it has then.
rule "block performs the oldest taken write"
  taken_writes > 0
==>
begin
  assert taken_write_cycle[0] = committed_cycle "remote write performed in another emulated cycle";
  for i: 0..DEPTH do
    if i < taken_writes - 1 then
      taken_write_cycle[i] := taken_write_cycle[i + 1];
    endif;
  endfor;
  taken_writes := taken_writes - 1;
  undefine taken_write_cycle[taken_writes];
  send_out(WRITE_DONE);
end;

-- PARTNER

rule "partner sends a write of its cycle"
  partner_sent < PARTNER_WRITES & link_in_count < DEPTH & partner_open < 2 * PARTNER_WRITES
==>
begin
  link_in[link_in_count].kind := WRITE;
  if FIX_R4 then
    link_in[link_in_count].cycle := partner_cycle;
  else
    -- the partner takes our stamps to follow the cycle numbers
    link_in[link_in_count].cycle := (committed_label + (partner_cycle + NC - committed_cycle) % NC) % NC;
  endif;
  link_in_count := link_in_count + 1;
  partner_sent := partner_sent + 1;
  partner_open := partner_open + 1;
end;

rule "partner sends a read"
  link_in_count < DEPTH
==>
begin
  link_in[link_in_count].kind := READ;
  undefine link_in[link_in_count].cycle;
  link_in_count := link_in_count + 1;
end;

-- The partner runs at most one cycle ahead of our committed cycle.
rule "partner finishes its cycle"
  partner_cycle != next_cycle(committed_cycle) & (partner_open = 0 | !BARRIER_ON_RESPONSES)
==>
begin
  partner_done := partner_cycle;
  partner_cycle := next_cycle(partner_cycle);
  partner_sent := 0;
end;

rule "partner receives"
  link_out_count > 0
==>
begin
  switch link_out[0].kind
  case READ_DONE:
  case WRITE_DONE:
    assert partner_open > 0 "write response without a write";
    partner_open := partner_open - 1;
  case REFUSED:
    assert !BARRIER_ON_RESPONSES "partner's write was refused as late";
    partner_open := partner_open - 1;
  endswitch;
  pop_out();
end;

rule "partner receives a squash notice"
  notice_pending
==>
begin
  notice_pending := false;
  undefine notice_cycle;
end;

startstate "after reset"
begin
  committed_cycle := 0;
  stamp_of_runahead := 1;
  committed_label := 0;
  advance_pending := false;
  attempt_read := false;
  taken_writes := 0;
  for i: 0..DEPTH do
    undefine taken_write_cycle[i];
  endfor;
  cluster_cycle := 1;
  cluster_mode := RUN;
  partner_cycle := 0;
  partner_sent := 0;
  partner_open := 0;
  partner_done := NC - 1;
  for i: 0..DEPTH-1 do
    undefine link_in[i];
    undefine link_out[i];
  endfor;
  link_in_count := 0;
  link_out_count := 0;
  notice_pending := false;
  undefine notice_cycle;
end;

invariant "cluster runs one cycle ahead of the committed cycle"
  cluster_mode = ADVANCE_SENT | cluster_cycle = next_cycle(committed_cycle);

invariant "partner is at most one cycle ahead"
  partner_cycle = committed_cycle | partner_cycle = next_cycle(committed_cycle);

liveness "a pending advance resolves"
  !advance_pending;

liveness "the committed cycle moves"
  committed_cycle = 0;
