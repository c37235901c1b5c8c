Top pipeline
============

The top's own logic moves every access through seven stages, T0 to T6, on clk_core. Each source (the four channels
and the local port) has a port register, a T1 stage and a request queue. Eight per-bank arbiters grant from the
queues, the granted access crosses the request crossbar into its bank pair, and the response crosses back into a
response queue of its source. The replay control sits beside the crossbars and feeds its state to every bank pair.
The rules of versions, squash and advance are in :doc:`replay`, and the port signals in :doc:`interface`. This note gives
the registers, latencies, queue sizes and arbitration that a verifier needs.

Cycles are numbered as in :doc:`replay`: cycle k begins at rising edge k, and a register loaded at edge k holds the new
value in cycle k.

Stages
------

===== ==================================================== =========================================================
Stage Local access (taken at edge e)                       Remote access (captured at edge r)
===== ==================================================== =========================================================
T0    Cycle e. Local port register, with the run-ahead     Cycle r and later. Channel-port register. The cycle field
      stamp of cycle e - 1 as the access's own stamp.      is checked against committed_cycle in every T0 cycle. A
                                                           write of a later cycle stays here.
T1    Cycle e + 1. T1 register. Bank decode, bank enable,  T1 flags, fields still in T0. Bank decode, bank enable,
      hashes, squashed bit. A read is inserted into the    refusal of a late write or a disabled bank, lookup
      signatures and the access enters the queue at the    hashes registered. Enqueue at the end of T1.
      end of T1.
T2    In the queue. Per-bank arbitration on the offer      In the queue. A committed-cycle write looks up the
      registers; the grant is registered at the end of T2. signatures in its first T2 cycle. Arbitration.
T3    Issue slot. The access crosses the request           Same.
      crossbar and the SRAMs capture the read at the end.
T4    Read data, stamp class, version select. A write is   Same.
      captured by the SRAMs and the response is
      registered at the end of T4.
T5    The SRAMs perform the write. The response crosses    Same, into the channel's response queue.
      the response crossbar and is written into the local
      response queue at the end of T5.
T6    Response queue, then the lf_rsp output register.     Response queue, then the channel's rsp register, loaded
                                                           only at a half-rate launch edge.
===== ==================================================== =========================================================

The replay specification places the response crossbar in T6. Here it is crossed in T5, from the response register
loaded at the end of T4, and the response queue is the T6 stage. Nothing in the replay rules depends on the
difference. An access that leaves T5 has left the drain of an advance.

Latencies
---------

With no waiting in a queue:

====================================================== ===============================================
Path                                                   Cycles
====================================================== ===============================================
local take edge e to lf_rsp_valid                      high in cycle e + 7, taken at edge e + 8 at the
                                                       earliest
local take edge to the SRAM read capture               edge e + 4
remote capture edge r to the grant                     edge r + 3
remote capture edge r to rsp_valid launch              edge r + 8 (the first half-rate launch edge after
                                                       the response reaches its queue at edge r + 6)
remote write captured at r: signature lookup           cycle r + 2
lf_squash high                                         cycle r + 3
squash edge                                            edge r + 4
first write with its enables held low                  T4 in cycle r + 4, enables low at edge r + 5
====================================================== ===============================================

The last row is the limit of five cycles from the channel-port register to write-enable suppression at all sixteen
SRAMs. The suppression is the T4 test of a local write's squashed bit and of its own stamp against runahead_stamp. A
write in T4 at the squash edge is stopped by the stamp, because runahead_stamp changes at that edge, and a write still in
its queue or issue slot by the bit, so every bank pair suppresses from the same edge.

Channel-port registers
----------------------

Each channel has one vmb_port_register beside it. It acts at two kinds of edge, taken from the channel's phase outputs
as :doc:`interface` requires:

- a half edge closes the cycle after a half_phase cycle (half_phase delayed by one register);
- a quarter edge closes the cycle three cycles after a quarter_phase cycle (quarter_phase delayed by three registers),
  which is the start of the next quarter phase cycle.

link_up is registered once. Captures and launches are made only while the session is open, that is while link_up_q is
high and old_session is low (see `Link resets`_).

=================== ====== ============== ===========================================================================
Register            Bits   Loaded         Contents
=================== ====== ============== ===========================================================================
half_phase_q        1      every edge     half_phase of the last cycle
quarter_phase_q     3      every edge     quarter_phase of the last three cycles
link_up_q           1      every edge     link_up of the last cycle
old_session         1      every edge     accesses taken before the last link reset are still in the top
req_ready           1      half edge      1 when the request sampled at this edge was captured
t0_valid, fields    85     half edge      the captured request (write, address, word, cycle, tag, epoch)
taken               4      every edge     accesses of this channel in T0, T1 or the queue, counted out one
                                          edge after their grant
t1_valid, flags     3      every edge     the request left T0, and its late and committed-write flags
rsp_valid           1      half edge      1 when rsp_ready was high at this edge and a response was waiting
credit              3      every edge     free entries of the channel's response queue, less those reserved
                                          one edge after their grant
credit_above        2      every edge     credit above 0 and above 1
config_valid        1      every edge     a configuration was sampled at the last half edge
config fields       24     half edge      cfg_bank_enable and cfg_hash_seed
squash_pending      1      every edge     a squash notice waits for the next quarter edge
committed_write_t0  1      every edge     the next cycle's T0 register holds a write of the next cycle's
                                          committed_cycle
sq_valid, sq_cycle  9      quarter edge   the squash notice, held for one quarter period
=================== ====== ============== ===========================================================================

A request is captured at a half edge when req_valid is high, the session is open, the initialization pass is over, taken
is below the queue size, and the T0 register is empty. req_ready then stays high until the next half edge, so the
channel sees it at its own edge in between. No capture is made at the edge at which a request leaves T0, so the T0
fields still hold it in T1 and serve as its T1 fields. A write that ends its wait in a half-edge cycle therefore delays
the next capture by one half period. The crossbar sees a free response entry when credit is above the grants of the
last edge, which credit does not count yet.

In every T0 cycle the distance d = t0_cycle - committed_cycle (mod 256) is formed. A write with d from 1 to 127 waits in
T0, and no further request is captured, until d is 0 or link_up_q is low (see `Link resets`_). A write with d from 128
to 255 moves on as late. Every other request moves to T1 at the end of the cycle. A committed-cycle write (d = 0) in T0
holds a pending advance.

The rsp fields (word, stamp, tag, epoch and error) are driven by the head entry of the channel's response queue and
have no register of their own. A response waiting at the head is launched at a half edge when rsp_ready, sampled at that
edge, is high, by raising rsp_valid. The entry stays at the head until the next half edge, where the channel has taken
it, and is popped there, so the fields hold from one half edge to the next. The next response can be launched at the
same edge. The entry's credit returns at the launch. A grant made with that credit is at the next edge at the earliest,
and writes its tag fields at the end of its T3, which is the pop edge, so the entry on the port is never overwritten
while it is driven. While the session is not open the head is popped in every cycle and dropped, and no rsp_valid is
driven. A head that was not launched returns its credit at the pop, and one that was launched already had it back.

When the replay control squashes, squash_pending is set at the squash edge (or the notice goes straight out if that edge
is a quarter edge) and sq_valid carries committed_cycle + 1 for one quarter period. Notices are sent only while
link_up_q is high.

Link resets
~~~~~~~~~~~

The link epoch is one bit, so it cannot tell a response of the session before the last link reset from one of the
session before that. We keep every older access away from a new session instead:

- A write that waits in T0 in a cycle with link_up_q low is discarded at the end of that cycle. T0 empties, taken drops
  by one, and committed_write_t0 follows, since it is loaded from the next T0 state. Without this the write would hold
  the port into the next session and be performed there.
- Every other access of the channel goes on through the pipeline as in a session, so nothing waits for a dead link.
  Local reads whose R9 waits name the channel's queue entries are released by those entries' grants as usual.
- old_session is set at the edge after each cycle with link_up_q low, and the session is closed in that cycle itself.
  old_session clears at the edge after a cycle in which link_up_q is high,
  taken is 0, credit is at all 8 entries and no response waits. Until then the session is not open, so no request is
  captured and every response is dropped as it arrives.

The configuration and the squash notice hold nothing of a session: config_valid and the notice registers are cleared
while link_up_q is low, and the top's configuration is shared by all channels.

The old accesses leave as any queued access of the channel does, because a channel access waits only for its bank. No R9
wait applies to it, and while responses are dropped its response entry is free again four cycles after its grant, so at
one grant a cycle the credit never runs out. At most 8 accesses are held (taken counts T0, T1 and the queue), and we
take eight writes to one bank at which every source offers writes. Each grant of the channel there follows at most three
grants of the other channels and four of the local source, which takes a contested bank only when it did not take it at
the last contest. That makes 64 write grants. No write is granted in the cycle before the scrubber's grant, in that
grant's cycle or in the next, so seven writes fit in each scrubber period of 16 cycles, and the 64 grants take at most
146 cycles from the first, with two more for the phase of the first period. The last response is popped four edges after
its grant and old_session clears one edge later. With the cycle of link_up_q and two cycles for the credit of responses
that were waiting on the port, a new session therefore opens at most 160 cycles after link_up falls, or at the second
edge after link_up rises if that is later. Other traffic can take longer than this count. A cycle in which a bank grants
a channel that takes another bank instead stays empty, and a read granted in the slot before the scrubber's, where the
waiting channel's write is withheld, moves the bank's pointer past that channel. These delay the old accesses as they
delay any queued access.

Local port
----------

======================= ====== ============ ======================================================================
Register                Bits   Loaded       Contents
======================= ====== ============ ======================================================================
lf_req_ready            1      every edge   see below
t0_valid                1      every edge   a request was taken at this edge
t0 fields               84     ready high   write, address, word, tag and the access's own stamp
t1_valid, fields        85     every edge   the access in T1
taken                   4      every edge   local accesses in T1 or the queue, counted in from t0_valid and out
                                            one edge after their grant
lf_rsp_valid            1      every edge   the output register holds a response
lf_rsp_data fields      74     output free  word, stamp, write, tag and error, placed as :doc:`interface` gives
skid_valid              1      every edge   the skid register holds a response
skid fields             74     skid empty   the response popped while the output register was held
credit                  4      every edge   free places in the response queue and the output register, less those
                                            reserved one edge after their grant
credit_above            4      every edge   credit above 0, 1, 2 and 3, so the crossbar's credit is a 4:1 select
======================= ====== ============ ======================================================================

lf_req_ready is loaded at every edge with the replay control's conditions for the next cycle (reset and initialization
over, no pending advance, at least two free stamps) and taken_next + lf_req_ready < 14,
where taken_next adds the access in T0 and subtracts those granted at the last edge, and lf_req_ready stands for the
access that may be taken at this edge. lf_req_valid therefore drives only t0_valid, and the T0 fields load whenever
ready is high. When no request comes, ready may stay low for one more cycle near a full queue. In steady traffic
nothing changes. The replay control likewise counts a local access from t0_valid, and its drain condition adds that
no access is in T0. The ready is registered, so the
output leaves from a flip-flop. A queue entry is freed one edge after its grant, which is the edge at which taken
drops, so the count matches the entries that can be written.

The replay control forms these conditions, and apply, from registers. The drain flags (local_count and remote_count at
zero, and each channel's committed-cycle write in T0) are registered from the next state. The committed-cycle compare of
a channel is made against both committed_cycle and committed_cycle + 1, and apply selects one. The registered
distances floor_stamp - next_stamp and pass_floor - next_stamp give the reserve test for 0, 1 and 2 stamps taken at
this edge, and the number that the edge takes (a squash or an advance, and a relabel) selects one. Apply is then a few
gates from flip-flops, and
so is the signature clear that it drives.

The output register loads when it is empty or its response is taken at this edge, from the skid register if that holds
a response and else from the head of the local response queue. The queue is popped whenever the skid register is empty,
so the pop depends on registers only and lf_rsp_ready selects the source of the output register and its valid. A
response popped while the output register is held waits in the skid register. The port still holds valid and data until
they are taken and gives one response a cycle while ready is high. The latency is unchanged, since a response that
finds the output register free goes straight into it.

Request queues
--------------

Each source has a vmb_request_queue: an array of entries with a valid bit, the bank, a flag for an access that holds two
issue slots (a performed write), and the payload. The payload holds only what the source's accesses use:

- a channel entry has write, refused, row, word, the committed-write flag, tag and epoch (76 bits);
- a local entry has write, refused, row, word, the access's own stamp and tag (82 bits).

A local entry also has a squashed bit, kept beside the gated payload so that a squash reaches an entry that waits. It
loads at the enqueue with the T1 test that :doc:`replay` gives (own stamp other than runahead_stamp, or
lf_squash high in T1), and every squash edge sets it in every entry. Each local issue port carries it to the bank pair
in a field of its own, which the channel ports leave at zero. A channel entry has no such bit.

An entry's "after" row records the older entries of its own bank,
set when it is written, so an entry is eligible only when no older entry of its bank remains. The queue therefore
issues in order within a bank and out of order across banks, and offers at most one head per bank to the arbiters.

The offer is registered. At every edge the queue loads, for each bank, request and request_long, and for each entry a
head flag, all formed from its own next state (the entries left after the last edge's grants, the entry written at this
edge, and the new R9 waits), so the arbiters start from flip-flops. An access enqueued at edge t is offered in cycle t.
The queue does not see the grant at the grant edge g. The head flag marks an eligible entry, which is the only one
offered in its bank, so at g it loads issue_select[i] from the head flag and the accept bit of the entry's own bank,
and in cycle g (T3) the entry still drives its payload across the crossbar while the crossbar masks its offer. The
entry is freed at edge g + 1 and may be written again at that edge. The payload is loaded into the free entry at every
edge, whether or not an access is enqueued, so that its wide load enable does not wait for the port's enqueue decision.
An entry that stays free ignores it. In T3 the tag fields (tag, error, and the epoch of a channel access or the write
flag of a local one) are also written into the next entry of the source's response queue, so they do not travel through
the crossbar and the bank pair.

Because the next offer of a bank is formed only after the grant is known, two accesses of one source to one bank are
granted at least two edges apart. A read that follows a read of the same source to the same bank loses a cycle. A
write already holds the next slot (R1), so it loses nothing.

The local queue also keeps, for each entry and each channel, the channel-queue entry that it must wait for (R9): a valid
bit and the entry's index. When a local read is enqueued, the youngest channel-queue entry that holds a committed-cycle
write to the same bank, and was not granted at the last edge, is recorded for each channel. A write granted at the
enqueue edge itself is recorded too, because the local queue sees channel grants one edge late. A channel queue grants
its writes to one bank in order, so once that entry is granted, every older one is too. Each channel-queue entry keeps a
flag that marks the youngest write of its bank, cleared when a later write to the bank is enqueued. At most one entry of
a channel queue is flagged for a bank, so the recorded index is an OR of the matching slots. The read is not
eligible until the recorded entries of all four channels have been granted. Each wait clears at the edge after the
write's grant g, so the read is granted at g + 2 at the earliest. A remote write enqueued at the same edge is not
recorded, because the read is already in the signatures when the write looks up.

Queue sizes
-----------

The sizes are set by the latency each queue covers at the full rate of its source, plus room for the cycles that an
access waits for its bank.

- Local request queue, 14 entries. A local access is counted from its take edge until the edge after its grant, at least
  four cycles (T0, T1, T2 and the issue slot), and ready must already be high for the next take, so five entries keep
  one take in every cycle without any wait. The remaining nine entries cover the cycles that an access waits for its
  bank, which is held for a cycle after every write and for two cycles in sixteen by its scrubber. The local source
  recovers such a wait by taking two grants in one cycle. A read that follows a read of its own bank waits a cycle as
  well, and a read that waits for a remote write (R9) is granted one edge later, which the extra entries cover (see the
  runs below).
- Channel request queue, 8 entries. A channel access is counted from its capture edge until the edge after its grant, at
  least four cycles, and a channel offers one access every two cycles, so two entries suffice without waits. The channel
  loses the contested banks to the local source every other time (see `Arbitration`_), and a refused access costs the
  link its slot for good, so six more entries cover the waits.
- Local response queue, 8 entries, plus the output register. A place is reserved at the grant edge g (credit counts it
  at g + 1, and until then the crossbar sees credit less the grants of the last edge), the tag fields are written at
  g + 1 and the word at g + 3, the response moves to the output register at g + 4 and is taken at g + 5
  at the earliest, so the place comes back for the grant at g + 6. A place is therefore held for six grant edges. The
  local source makes one grant an edge on average, and after a wait for a bank it makes pairs of grants, so six
  consecutive grant edges can carry eight grants. Nine places leave one for a response port that is not ready. The
  queue has two lanes, so each entry is written from one of the two local issue ports. While the skid register is
  empty the queue is popped in every cycle that it holds a word, so at most six entries are written (four grants not
  yet answered and two responses of one edge). While it is full, the output stage holds two of the nine places, so
  the eight entries never overflow. The credit therefore counts the skid register as no place of its own.
- Channel response queue, 8 entries. Its head drives the channel's rsp fields until the next half edge, and the credit
  returns at the launch (see `Channel-port registers`_). An entry is reserved at the grant edge g, written at g + 3 and
  launched at the next half edge, g + 4 or g + 5, so it is held for five or six grant edges, and at one access every two
  cycles three entries carry the rate. The other five take a channel's bursts of one grant a cycle after a wait, and
  half periods in which rsp_ready is low. A channel without credit also delays the local reads that wait for its
  committed-cycle writes (R9), so this queue sets part of the local rate too.

The testbench's workload run (seed 1, four links and the local port at full rate, uniformly random banks, 4,000 cycles)
was made with single sizes changed, keeping the others. The runs of the table below were made before the offer
registers, while a queue freed its granted entry at the grant edge. With that RTL, sizes of 11, 6 and 7 gave 2.999
accesses per cycle (3,999 local and 7,996 remote accesses). The rows without a note were run with the scrubber steps in
turn. Those with a channel request queue of 5 or 6 or a local request queue of 10 or 11 also had the R9 waits and the
channel's T1 fields as this note gives them, and the others a wait bit for every channel-queue entry and a T1
register. The rows marked "shared scrubber slot" were run
earlier, when every bank pair took its scrubber step in the same cycle (slot_count = 0) and all banks were closed for
two cycles in sixteen.

=========================================================== ========== =========================
Sizes (local request, channel request, channel response)    Accesses   Local and remote
                                                            per cycle  accesses
=========================================================== ========== =========================
12, 8, 8                                                    3.000      3,999 and 8,000
12, 6, 8                                                    2.999      3,998 and 7,997
12, 6, 7                                                    2.999      3,998 and 7,997
11, 6, 7 (as above)                                         2.999      3,999 and 7,996
10, 6, 7                                                    2.990      3,980 and 7,980
11, 6, 6                                                    2.994      4,000 and 7,975
12, 5, 8                                                    2.957      4,000 and 7,828
12, 6, 7, local response queue 6                            2.990      3,987 and 7,971
12, 8, 6                                                    2.994      3,977 and 8,000
8, 8, 8                                                     2.971      3,886 and 8,000
8, 8, 8, one local issue port                               2.920
12, 8, 8, one local issue port                              2.977      3,908 and 8,000
12, 8, 8, shared scrubber slot                              2.997      3,988 and 8,000
12, 6, 8, shared scrubber slot                              2.987      3,987 and 7,960
8, 8, 8, shared scrubber slot                               2.944      3,775 and 8,000
12, 8, 6, shared scrubber slot                              2.973      3,893 and 8,000
12, 8, 6, shared scrubber slot, credit at the pop           2.919      3,699 and 7,977
=========================================================== ========== =========================

The local request queue and its second issue port still set the local rate with the steps in turn. With one issue port
the local source can never make up a cycle in which none of its banks is free, so every such cycle costs a take once
the queue has filled, and a queue of 12 does not recover it. A channel request queue of 6 keeps the remote rate, and 5
does not.

With the offer registers an entry leaves one edge after its grant, and reads of one source to one bank and R9 reads
each lose a cycle, so the local request queue was sized again with the present RTL:

=========================================================== ========== =========================
Sizes (local request, channel request, channel response)    Accesses   Local and remote
                                                            per cycle  accesses
=========================================================== ========== =========================
12, 6, 7                                                    2.979      3,996 and 7,922
13, 6, 7                                                    2.982      3,994 and 7,932
14, 6, 7                                                    2.984      4,000 and 7,936
12, 7, 7                                                    2.997      3,992 and 7,996
12, 7, 8                                                    2.997      3,992 and 7,996
13, 7, 7                                                    2.996      3,994 and 7,989
12, 8, 7                                                    2.995      3,980 and 8,000
14, 7, 7                                                    2.999      4,000 and 7,998
14, 8, 8 (as above)                                         3.000      3,999 and 8,000
=========================================================== ========== =========================

A channel access is now counted until the edge after its grant, so a channel request queue of 6 loses remote accesses
and 7 is needed. A local request queue of 14 with a channel request queue of 7 gives the rate of the sizes before the
offer registers. We keep 14, 8 and 8, the smallest sizes tried that print 3.000. Note that the figure is rounded to
three places: the window took 11,999 of the 12,000 accesses offered, one local take short.

Arbitration
-----------

Arbitration is in T2 and is registered at its end. It starts from registers only: the queues' offer registers, the
credit compares, the scrubber slots decoded one edge ahead, long_slot_q, channel_turn and the pointers. A bank is
available unless a write or a scrubber step was granted
to it at the last edge (R1), or its scrubber is granted this cycle. In the cycle before a bank's scrubber grant no write
is granted to that bank, because it would hold the scrubber's slot.

1. Every source offers its eligible head in each bank, provided it has a free response entry. A bank in which the
   source was granted at the last edge is masked, because that entry is still in the queue. A channel's or the local
   source's write to a bank is withheld in the cycle before that bank's scrubber grant.
2. The local source takes up to two available banks from those where it wins, round robin from the bank after its last
   grant. It needs two response entries for a second grant. It wins a bank where no channel offers, and also where a
   channel offers unless a channel lost that bank to the local source at its last contest (channel_turn). A channel
   that loses a bank to the local source therefore wins the next contest for it.
3. Each bank that the local source did not take grants one of the channels that offer it, round robin from the channel
   after its last grant there.
4. Each channel accepts one of its grants, round robin from the bank after its last accepted grant. Banks whose grant
   is not accepted stay empty in that cycle.

No source is starved. Every pointer moves past the source or bank that it served, a channel that loses a bank to the
local source wins the next contest for it, and the local source is passed over at a contested bank only every other
time. The local source offers one access in every cycle, and the second grant a cycle lets it catch up after a wait
for a bank.

Bank pair k's scrubber is granted at the end of every cycle with slot_count = 2k (:doc:`replay`), and its issue slot is
the following cycle. Each bank pair loads its own scrub_issue_row with scrub_row at its scrubber grant and uses it in
the issue slot that follows, and scrub_row advances at bank pair 7's grant. In every cycle exactly one bank is closed to
the sources by the scrubber, either for its grant or for the slot that its step holds.

Every round-robin pick, including the local source's second bank, masks each request with the requests ahead of it in
the pointer's order, so a pick is a flat AND-OR and not a priority chain. The credit compares reach the crossbar from
registers, and the crossbar selects among them with its own register of each source's grants at the last edge, which
holds the same values as the queues' issue_valid.

Where requests meet
-------------------

- Two accesses to one bank from one source are performed and answered in the order in which they were taken.
- Accesses to one bank from different sources are performed in grant order. Which of them is granted first is free,
  subject to the rules above and to R9. A local read is never granted before a committed-cycle remote write to its bank
  that was enqueued at an earlier edge.
- Accesses to one line are performed as if one at a time in grant order. A write holds the next slot, so the next
  access of the bank reads the line after the write has been captured.
- Responses of different banks to one source can come in any order. The local response queue takes two responses in a
  cycle (those of the two local grants of one cycle), port 0 first. The tag tells them apart.
- Several channels presenting a configuration in one cycle: the highest-numbered channel's is kept.
- A squash at the edge at which a pass starts, or at which an advance would be applied: as :doc:`replay` gives.

Bank pair
---------

================== ====== =============== ===================================================================
Register           Bits   Loaded          Contents
================== ====== =============== ===================================================================
t4 flags           3      every edge      t4_valid, t4_read (the SRAMs were read) and t4_scrub
t4_port            6      every edge      issue port of the access, one-hot (channels 0 to 3, local 0 and 1)
t4 fields          76     every edge      write, refused, row, word, own stamp, committed-write flag, squashed bit
rsp_valid, dest    7      every edge      a response leaves T4, and its issue port
rsp fields         65     every edge      word, stamp, committed-write flag
replay copy        16     every edge      runahead_stamp, committed_stamp
stamp_squashed     256    stamps_step     one bit a stamp, squashed_stamps of :doc:`replay`
access_scrub       1      every edge      the scrubber's issue slot (the bank pair's scrubber grant delayed)
scrub_issue_row    8      scrubber grant  scrub_row at the bank pair's own scrubber grant
init_write         1      every edge      the initialization pass runs
init_row           8      every edge      row of the initialization pass
================== ====== =============== ===================================================================

Each bank pair keeps its own copy of the replay state that T4 reads. The copy is loaded at every edge from the values
that the replay control's registers load at that edge, and resets to the same values, so it changes at exactly the
edges that :doc:`replay` gives. The T4 logic then takes no input from across the die. The copy of squashed_stamps
(stamp_squashed) sets the bit of runahead_stamp when lf_squash is high. At the edge after each stamps_step (a squash,
an advance or a pass start) it clears the bits of the copied runahead_stamp and committed_stamp, so a newly allocated
stamp is cleared one edge after its allocation. Decoding runahead_next and committed_next in eight bank pairs would
load the replay control's next-state paths, and no line carries a stamp in the cycle after it is allocated. The copy
loads only at those edges, behind one clock gate for each group of 16 stamps that the lookup reads together, and
resets to all clear. The class (vmb_stamp_class) compares the next slot's stamp with runahead_stamp and looks up its
bit with two one-hot selects of 16 stamps. It also forms the three signals that the class decides: a write's move of
the old next entry into the current slot, and the current and the next slot's word selects. It starts only when the
read data arrive, about 220 ps into T4 at SS, so synthesis maps it first and alone for the least delay, with the
lookup in the last gate of each of those signals. The local write's suppression test uses the squashed bit and the
copy of runahead_stamp, so the enables are still held low from edge r + 5.

In T3 the SRAM pins take the read of the granted access (ce high, we low, the access's row, or scrub_issue_row for a
scrubber step). No port is granted in a scrubber slot, so the access row is zero there and is ORed with the masked
scrub_issue_row instead of passing a select. A refused access makes no SRAM operation. In T4 both SRAMs' read data,
which exists only after a read, give the next slot's stamp. Its class (run-ahead, squashed by its bit, else committed)
chooses the action of the line-versions table in :doc:`replay`, and the new entries drive the SRAM pins with ce and we
high, so the write is captured at the end of T4. A write changes the current slot only with the old next entry
(committed class) or a remote write's own word (run-ahead class), so its current-slot data follow the run-ahead
compare. The squashed lookup drives the enables and the word selects. Each slot's new word is one select between the
next word and an earlier word (the current word for a scrubber step, else the access's own word), and a read's
response word one select between the two read words. Each select is a module of its own (vmb_word_select) that
synthesis maps with the class, so that the class enters the last gate of every bit. The arbiter has left that edge's read slot empty (R1), so the address in T4 is the access's row whenever a write or a scrubber step is there, and the
class reaches only ce, we and the data. During the initialization pass both SRAMs of every bank pair
write (0, 0) at init_row in every cycle. Every bank pair counts init_row itself, from the same reset and in the same
cycles as the replay control's counter. No access is issued during the pass, so the new entries that the T4 logic forms
from the crossbar's zero payload and committed_stamp 0 are written unchanged.

The response word is the selected version's for a read and 0 otherwise. Its stamp follows the response table of
:doc:`replay`, and the error bit is set for a refused access.

Response crossbar
-----------------

Each bank's response word and stamp go to its destination port's queue in T5. Every issue port is granted at most once
a cycle and every bank has the same latency from grant to response, so each port receives at most one response a cycle,
and a source's responses arrive in the order of its grants. That order is the one in which the tag fields were written
in T3, so the word completes the entry that the tag fields started. The two local ports both write the local response
queue, port 0 first. The crossbar carries only the fields that a port uses: the own stamp from the local ports and the
committed-write flag from the channel ports.

Reset
-----

Every control register has a synchronous reset on the top's synchronized core reset. The initialization pass starts in
the first cycle after the reset and lasts 256 cycles. During the reset and the pass every req_ready and lf_req_ready
is low. The configuration register resets to every bank enabled and seed 0, and each channel sends its present
configuration again after a core reset. Queue payloads, T1 and T4 fields and the response word registers have no
reset, because a valid bit or the crossbar's zero payload qualifies them.
