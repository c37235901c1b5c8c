Versions and replay
===================

Every design-memory line is held twice. The current SRAM of a bank pair holds a committed version of the line, and the
next SRAM holds either a newer committed version or the version written by the cluster's run-ahead cycle. Each version
is a 64-bit entry of an 8-bit stamp and a 56-bit word. Stamps are local labels. The link carries emulated cycle numbers,
and the replay control maps them onto stamps.

The cluster runs one emulated cycle ahead of the committed one. Its reads return committed data, and its writes go into
the next slot under the run-ahead stamp. Remote writes of the committed cycle arrive while it runs ahead. When such a
write lands on a line that the run-ahead cycle has already read, that cycle read stale data, so we squash it: its stamp is
declared squashed, the cluster is told on lf_squash, and it replays the cycle under a new stamp. When the cluster has
finished the run-ahead cycle it pulses cyc_advance, and the run-ahead stamp becomes the committed one.

This document gives every rule of the replay control exactly. The rules were checked with the two models in protocol/
(see `Model checking`_), and the cases that they found are listed as testbench cases in
tests/cases/replay_sequences.rst.

Terms and timing
----------------

- Cycle k is the clock period that begins at rising edge k of clk_core. A register loaded at edge k holds the new value
  in cycle k.
- A local access is taken at edge e when lf_req_valid and lf_req_ready are both high in cycle e - 1. Its T0 is cycle e
  (local port register), its T1 cycle e + 1, and so on.
- A remote access is taken at edge r when the channel-port register loads it. Its T0 is cycle r.
- An access is granted at the end of T2 and its issue slot is its T3. The SRAMs capture the read at the end of T3. The
  stamps are compared and the version selected in T4. A write of a read-modify-write is captured by the SRAMs at the end
  of T4 and performed by them in T5. Its bank takes no other access in the slot after its issue slot (R1), so a write
  or a scrubber step holds two issue slots.
- Stamp arithmetic is modulo 256. "The stamp after s" is s + 1.

State
-----

=================== ================== ========================================================================
Register            Bits               Contents
=================== ================== ========================================================================
committed_cycle     8                  Emulated cycle number of the committed cycle (low eight bits)
committed_stamp     8                  Label given to committed-cycle writes and to scrubbed lines
runahead_stamp      8                  Stamp of the cluster's run-ahead cycle
next_stamp          8                  The next stamp to be allocated
floor_stamp         8                  The oldest stamp that a line may still carry
pass_floor          8                  Value that floor_stamp takes at the end of the scrub pass now running
label_state         2                  normal, squashed or relabeled (see `Stamp allocation`_)
squashed_stamps     256                One bit a stamp, set at the stamp's squash (see `Squashed stamps`_)
signature0, 1       2 x 256            Read signatures of the run-ahead cycle, indexed by H0 and H1
active_seed         16                 Hash seed in use since the last clearing of the signatures
advance_pending     1                  A cyc_advance has been taken and is neither applied nor cancelled
scrub_row           8                  Row of the next scrubber step
slot_count          4                  Position in the sixteen-cycle scrub period
init_row            9                  Row of the initialization pass, and whether it still runs
=================== ================== ========================================================================

The free stamps are those from next_stamp up to floor_stamp - 1. Their number is

  free_stamps = (floor_stamp - next_stamp) mod 256.

Every line slot, and every write in flight that can still be performed, carries a stamp from floor_stamp up to
next_stamp - 1. The pipeline model checks this for the line slots in every state.

Every bank pair uses these registers as they stand in its own T4 cycle. The RTL may keep copies beside the bank pairs
(the squash distribution register is one), provided that every copy changes at the edge given here. A copy of
squashed_stamps may clear the bit of a newly allocated stamp one edge later, because no line carries that stamp
before then.

Stamp classes
-------------

At T4 the stamp of the line's next slot is classified:

- run-ahead, when it equals runahead_stamp;
- squashed, when its bit in squashed_stamps is set;
- committed otherwise.

The run-ahead test comes first. The current slot's stamp is never classified. The current slot always holds a committed
version, and its stamp only goes into responses.

Line versions
-------------

The table gives what each access does at T4. "Write" means that the new entries are captured by the SRAMs at the end of
T4. Both SRAMs are written where both columns change.

=========================================== ===================== ========================= ========================= =======
Access                                      Next slot             Current becomes           Next becomes              Returns
=========================================== ===================== ========================= ========================= =======
read (local or remote)                      committed             unchanged                 unchanged                 next
read (local or remote)                      run-ahead or squashed unchanged                 unchanged                 current
local write, no squash since its take       run-ahead             unchanged                 (run-ahead, word)
local write, no squash since its take       committed             old next entry            (run-ahead, word)
local write, no squash since its take       squashed              unchanged                 (run-ahead, word)
local write, squashed since its take        any                   not written               not written
remote write of the committed cycle         run-ahead             (committed, word)         unchanged
remote write of the committed cycle         committed             old next entry            (committed, word)
remote write of the committed cycle         squashed              unchanged                 (committed, word)
scrubber step                               committed             (committed, next word)    (committed, next word)
scrubber step                               run-ahead             (committed, current word) unchanged
scrubber step                               squashed              (committed, current word) (committed, current word)
=========================================== ===================== ========================= ========================= =======

In the table, "committed" in a new entry is committed_stamp and "run-ahead" is runahead_stamp, both as they stand in T4.
A remote write takes its stamp at T4 and not at T1, because the committed stamp can be relabeled while the write waits in
its queue (see `Stamp allocation`_). A local write is squashed since its take when a squash takes effect at the edge at
which it was taken or at any later edge up to and including the one that begins its T4. It belongs to a squashed cycle, and its write
enables are held low (the write-enable suppression of the plan). This does not depend on how long the write waits, and it
is detected as `Squashed bit`_ gives.

The scrubber step puts the committed stamp on every slot that it rewrites, so that after a whole pass no line carries a
stamp older than the committed stamp at the pass start.

Pipeline
--------

======= ===================================================== ===================================================
Stage   Local access                                          Remote access
======= ===================================================== ===================================================
T0      Local port register. Holds the request and the        Channel-port register. The cycle field is compared
        runahead_stamp of the cycle in which it was taken     with committed_cycle (d = req_cycle -
        (the access's own stamp).                             committed_cycle mod 256): d = 0 is the committed
                                                              cycle, 1 to 127 waits here, 128 to 255 is late.
T1      Bank decode, H0 and H1 with active_seed, enqueue. A   Bank decode, H0 and H1, enqueue. A waiting write
        read is inserted into both signatures at the end of   stays in T0 and holds the channel's port until d =
        T1 if its own stamp equals runahead_stamp and no      0, or until a link reset discards it
        squash or advance takes effect at that edge. The      (:doc:`interface`). Reads pass whatever their
        squashed bit is formed (`Squashed bit`_).             cycle field.
T2      Per-bank arbitration.                                 A write of the committed cycle looks up both
                                                              signatures in this cycle, whether granted or
                                                              queued. Arbitration.
T3      Issue slot; SRAM read captured at the end.            Same.
T4      Classification and the action of `Line versions`_.    Same.
T5      The SRAMs perform the write.                          Same.
T6      Response crossbar to the local response queue.        Response crossbar to the channel.
======= ===================================================== ===================================================

A late remote write and any access to a disabled bank are not inserted, not looked up and not performed. They pass
through their bank queue, take one issue slot without an SRAM operation, and are answered with the error bit. The bank
enable is sampled at T1. A configuration that a channel launches on cfg_valid at half edge h is seen by every access
whose T1 is in cycle h + 2 or later.

Arbitration within one bank obeys these rules, and is otherwise free:

- Each source's accesses to one bank are granted in the order in which they were taken.
- A local read is not granted while a remote write of the committed cycle to the same bank, enqueued at an earlier edge,
  is still waiting (R9). A read enqueued at the same edge as the write is already in the signatures when the write looks
  up, so it may go first.
- A write or a scrubber step holds its issue slot and the next one.
- Bank pair k's arbiter grants its scrubber in the cycle with slot_count = 2k, so the scrubber owns the issue slot that
  follows. That bank pair's slot before it may not be given to a write.
- A read is granted only with an entry reserved in its response queue, so T3 to T6 never stall.

Hashes
------

With the line address a[10:0] and s = active_seed:

- G = (a[8] ? s[7:0] : 0) ^ (a[9] ? s[15:8] : 0) ^ (a[10] ? {s[3:0], s[15:12]} : 0)
- H0 = a[7:0] ^ {a[10:8], a[10:6]} ^ G
- H1 = {a[4:0], a[10:8]} ^ {a[7:5], 5'b0}

A remote write hits when bit H0 of signature0 and bit H1 of signature1 are both set. The pair (H0, H1) differs between
any two line addresses for every seed, because H1 fixes a[10:8] and H0 then fixes a[7:0]. A hit without a read of the
same line therefore needs at least two other reads in the signatures (a false hit). The seed decides which addresses
share an H0 bit, so a false hit that repeats under one seed goes away under another. A seed that only inverted index
bits would change nothing, because the reads and the lookups would move together. active_seed takes the configured seed at every clearing of the signatures and at the end of
the initialization pass (R13).

Squash
------

Let a remote write W of the committed cycle hit in its T2 cycle l.

============= ===================================================================================================
Edge or cycle Effect
============= ===================================================================================================
cycle l       W hits. Hits in a cycle in which lf_squash is already high are ignored, so every squash has one hit.
edge l + 1    The squash register is loaded. lf_squash is high in cycle l + 1.
edge l + 2    The squash edge. The old runahead_stamp becomes squashed (see `Squashed stamps`_), runahead_stamp
              takes next_stamp, next_stamp advances, label_state becomes squashed, both signatures are cleared,
              active_seed takes the configured seed, and a pending advance is cancelled. sq_valid is raised to every
              channel whose link is up, with sq_cycle = committed_cycle + 1.
============= ===================================================================================================

Consequences that the cluster and the testbench see:

- A local access taken at or before the squash edge (lf_req_valid and lf_req_ready in the lf_squash cycle or earlier)
  carries the old stamp and belongs to the squashed cycle. It is answered. A read returns committed data and is not
  inserted after the squash edge. A write that reaches T4 after the squash edge is not written, and one that reached T4
  before it is written under the squashed stamp, which no read will select.
- A cyc_advance that is high in the lf_squash cycle or earlier belongs to the squashed cycle and is dropped.
- A local access taken after the squash edge belongs to the replay and carries the new stamp.
- W itself is performed at T4 in cycle l + 2 with the new state. A read of the replay is enqueued at least two cycles
  after W, so it is granted after W and returns W's data.
- The first suppressed write has its T4 in cycle l + 2 and its write enables low at edge l + 3, four cycles after W's
  T0. This meets the limit of five cycles from the channel-port register.
- Two squashes are at least five cycles apart, because the second needs a read that was taken after the first.

Squashed bit
------------

A local access can wait in its bank queue for any number of cycles, so its own stamp alone cannot tell whether its
cycle was squashed. A squashed stamp is freed one to two passes after its squash and can then be allocated as the
run-ahead stamp again. Every local access therefore carries a squashed bit from T1 to T4. A local write is written at T4
only when the bit is clear and its own stamp equals runahead_stamp, and each squash edge is caught by one of three tests:

- At T1 the bit is set when the own stamp differs from runahead_stamp, or when a squash takes effect at the enqueue
  edge. This covers the squash edges from the take edge to the enqueue edge.
- In the queue every squash edge sets the bit of every entry, up to and including the grant edge. The entry still
  drives its payload in its issue slot, and the bit goes with it into T4.
- A squash at the edge that begins T4 moves runahead_stamp off the own stamp, which the T4 compare sees.

Both compares are exact. While a local access is in flight runahead_stamp changes only at a squash edge, because an
advance waits until no local access is left in T0 to T5. At a squash edge it takes next_stamp, which is free, while the
own stamp was the run-ahead stamp until that edge. Each compare spans at most two edges, and the own stamp cannot be
freed and allocated again within them.

A local access waits as follows. Only the bank queue has no bound, and the bit covers the whole of it.

- The local port register (T0) and T1 hold it for one cycle each. It always moves on, because lf_req_ready is high
  only with room in the queue.
- In its bank queue (T2) a local read waits under R9 for a channel's committed-cycle write to its bank, and that write
  waits for as long as the channel's partner holds back response credit. Per-bank order holds every later local access
  of the bank behind the read.
- The issue slot (T3) and T4 take one cycle each, because a granted access never stalls.

Advance
-------

cyc_advance is sampled at every edge. A pulse is taken at edge a unless the initialization pass runs, an advance is
already pending, or a squash takes effect at edge a. A pulse sampled at the edge at which the initialization pass ends
is ignored. A taken pulse sets advance_pending, and lf_req_ready is low from cycle a. An access taken at edge a itself
belongs to the cycle that ends.

The advance is applied at edge p when, in cycle p - 1:

- advance_pending is set and lf_squash is low;
- no local access is in the local port register, a queue, or T1 to T5;
- no remote write of the committed cycle is in a channel-port register, a queue, or T1 to T5 (this includes writes taken
  after edge a, see decision 2 below);
- free_stamps >= 1.

At edge p, committed_cycle advances by one, committed_stamp takes runahead_stamp, runahead_stamp takes next_stamp,
next_stamp advances, label_state becomes normal, both signatures are cleared, active_seed takes the configured seed and
advance_pending is cleared. Remote reads are not drained. A remote read returns the committed version as it stands in
its T4.

A remote write in a channel-port register is classified against committed_cycle in each T0 cycle. One loaded at edge p
is classified against the new cycle number, so a write of the old committed cycle taken at the apply edge is late. A
waiting write whose cycle becomes the committed one enters T1 in the cycle after p at the earliest.

A squash cancels a pending advance at its squash edge. lf_req_ready may then rise again. The cluster replays the cycle
and pulses cyc_advance again when it has finished.

Stamp allocation
----------------

A stamp is allocated at every squash (the new runahead_stamp), every advance (the new runahead_stamp) and every relabel
(the new committed_stamp). It is always next_stamp, which then advances by one.

The reserve rules keep the allocations inside the free stamps:

- lf_req_ready is low while free_stamps < 2.
- An advance waits while free_stamps = 0.
- A squash never waits. A squash needs a read that was taken while free_stamps >= 2. Between that read and the squash at
  most one relabel can occur, since a relabel needs a squash before it and a squash clears the read's bit. So a squash
  always finds free_stamps >= 1.

Squashes of one cycle would otherwise stop the scrubber from freeing any stamp. The committed stamp is the oldest stamp
that a scrubbed line carries, and without an advance it does not move, so a long run of squashes of one cycle would use
up the free stamps and leave the cluster unable to finish the cycle. We found this in the pipeline model (see
`Model checking`_). The relabel moves the committed label past the squashed stamps instead:

- label_state is normal after an advance, becomes squashed at a squash, and relabeled at a relabel.
- At the start of a scrub pass, when label_state is squashed and free_stamps >= 1, committed_stamp takes next_stamp,
  next_stamp advances, and label_state becomes relabeled. Lines that carry the old committed stamp stay committed,
  because that stamp is neither run-ahead nor squashed.
- At the start of a pass, after any relabel, pass_floor takes runahead_stamp when label_state is relabeled and
  committed_stamp otherwise (the older of the two).
- At the end of the pass, floor_stamp takes pass_floor.

Squashed stamps
---------------

Each of the 256 stamps has a bit in squashed_stamps.

- At a squash edge, the bit of the squashed stamp (the old runahead_stamp) is set.
- At every edge, the bits of the stamps that become runahead_stamp and committed_stamp are cleared. This clears every
  stamp that a squash, an advance or a relabel allocates, and leaves the bits of the stamps in use unchanged, because
  the run-ahead and committed stamps are never squashed.

A stamp therefore stays squashed from its squash until it is allocated again. It is freed one to two passes after its
squash, when floor_stamp passes it, and a free stamp is carried by no line and by no write in flight that can still be
performed. Its bit is thus read only while lines may carry its squashed version. Those lines are restored by the pass
that starts after the squash: its writes that had reached T4 before the squash edge were performed before that pass
began, later ones were not written, and every step of the pass rewrote the lines that carried it.

The bits do not depend on the order of squashes, advances and relabels, so every emulated cycle may be squashed any
number of times, and the relabel's committed stamp is never taken in, because it is allocated and never squashed.

Scrubber
--------

slot_count counts clk_core cycles from the end of the initialization pass. Bank pair k's arbiter grants its scrubber in
every cycle with slot_count = 2k, and the step works on row scrub_row. scrub_row advances after bank pair 7's grant. The
bank pairs take their steps in turn, so the sources lose one bank at a time rather than all eight at once. The step is
the read-modify-write of `Line versions`_. It uses no other slot, so a pass is 256 rounds of eight steps and 4,096
cycles.

- A pass starts at the edge that begins the issue slot of bank pair 0's row 0 step.
- It ends at the edge that ends the T4 of bank pair 7's row 255 step, where that step's write is captured.
- A pass ends at the edge at which the next one starts, since bank pair 7's last T4 ends where bank pair 0's first issue
  slot begins. The end acts first, so a squashed stamp is freed only after a whole pass that began after its squash.
- When a squash or an advance takes effect at the edge at which a pass starts, it is taken first, and the pass start
  then acts on the new state.

The scrubber and the initialization pass ignore the bank enables.

Local port
----------

lf_req_ready is high in a cycle only when all of these hold in it:

- the core reset and the initialization pass are over;
- advance_pending is clear;
- free_stamps >= 2;
- the local request queue has room.

lf_squash is high for exactly the one cycle before each squash edge.

Stamps in responses:

============================ ======================================================================
Response                     Stamp
============================ ======================================================================
local or remote read         Stamp stored with the version returned
local write                  The write's own stamp, whether it was written or not
remote write                 committed_stamp at its T4
error (disabled bank, late)  0
============================ ======================================================================

The cluster must follow these rules:

- After a cyc_advance pulse it sends no further pulse until lf_req_ready has been high, or lf_squash has been seen.
- After a pulse, an lf_squash that comes before any access is taken squashes the cycle that the pulse tried to end, and
  the advance is cancelled. Otherwise the advance was applied before the first access was taken.
- It keeps taking responses while an advance is pending, because the drain waits for its reads, and a read is granted
  only with a response entry.

Reset and initialization
------------------------

After rst_core_n ends, the initialization pass writes the entry (stamp 0, word 0) into both SRAMs of every row of every
bank pair, one row a cycle in all bank pairs together, for 256 cycles. During the reset and the pass, lf_req_ready and
every req_ready are low, cyc_advance is ignored and lf_squash is low. Accesses in flight at the reset are lost without
a response. At the end of the pass:

============================ ======
Register                     Value
============================ ======
committed_cycle              0
committed_stamp, floor_stamp 0
runahead_stamp               1
next_stamp                   2
pass_floor                   0
label_state                  normal
squashed_stamps              clear
signatures                   clear
advance_pending              0
scrub_row, slot_count        0
============================ ======

The emulated memory therefore starts every run with all words 0 at committed cycle 0, and a stamp left in an SRAM by a
power-up or by traffic before the reset is never classified (decision 1).

Decisions
---------

== ======================================================== =================================================================
#  Case                                                     Decision
== ======================================================== =================================================================
1  Stamps left in the SRAMs at power-up or a core reset     Initialization pass after every core reset, ports closed until it
   make committed writes disappear                          ends (`Reset and initialization`_)
2  A remote write taken while an advance is pending         The drain covers every remote write of the committed cycle taken
   overwrites the newer cycle's data                        before the apply edge, from the channel-port register on. Reads are
                                                            not drained. A write of an older cycle taken later is late, and is
                                                            answered with an error and not performed
3  An advance or local write that crosses lf_squash is      Local accesses and cyc_advance up to and including the lf_squash
   applied to the replayed cycle                            cycle belong to the squashed cycle. Accesses carry the stamp of the
                                                            cycle in which they were taken, and the pulse is dropped
4  Channel credits                                          Not part of the replay control (see :doc:`interface`)
5  A squash can move the run-ahead stamp onto a stamp that  Reserve of two free stamps for the local port and one for an
   lines still carry                                        advance, and the relabel at a pass start, which the reserve alone
                                                            would have left in a deadlock
6  Mixed traffic fills the squashed list                    One bit a stamp, set at its squash and cleared when the stamp is
                                                            allocated again (`Squashed stamps`_), so no list can fill
7  A local write held in its queue past the reuse of its    A squashed bit that every squash edge from the take to the grant
   stamp is written as a version of a later cycle           sets, beside the compare of the own stamp at T4 (`Squashed bit`_)
8  A relabel's committed stamp falls among the squashed     Decision 6 covers it: the relabel allocates that stamp, which is
   stamps of one emulated cycle                             never squashed
== ======================================================== =================================================================

Cost of an advance and a squash
-------------------------------

An advance closes the local port from the cycle after the pulse until the drain ends, that is until the last access of
the cycle has left T5. An access taken at the pulse edge leaves T5 five cycles later, so the port loses at least seven
takes, and with an advance every A cycles the local port takes at most 1 - 7/A accesses a cycle. An access taken just
before the pulse can wait in its queue, so the closed time depends on the traffic. A squash costs the block only the
lf_squash cycle. The cluster then replays the cycle.

The port also closes when the stamps run out. With the scrubber at one slot in sixteen, a stamp returns to the free
ones at most two passes after it stops being the committed or run-ahead stamp. Just before a pass end, the stamps in
use run from the pass_floor of the pass before, so they cover 8,192 cycles and up to two emulated cycles. With an
advance every A cycles and a squash every S cycles, about (8,192 + 2A)(1/A + 1/S) + 3 stamps are in use, the three
being a relabel in each of two passes and the run-ahead stamp. The port stays open for stamps while this is at most
254:

========== ========== ============= ================
A (cycles) S (cycles) Stamps in use Port
========== ========== ============= ================
100        70         about 207     open
300        100        about 120     open
100        48         about 259     closes for stamps
========== ========== ============= ================

Squashed stamps take no entry of a list, so squashes close the port for no other reason, whatever the number of
emulated cycles that are squashed.

Model checking
--------------

Two Murphi models in protocol/ check these rules. ``protocol/run_models.sh`` (``make model``) generates C from each with
rumur, compiles it with ``cc -O2 -mcx16``, and runs it with four checker threads and a limit of 300 s. Each model runs once
as written, where it must find no error, and once with each of its switches turned off. A switch brings back the rule
that the plan had before a finding, and the run must then find the error given below. One switch of the pipeline model,
short waits, is a size switch instead: turned off, it gives the model the long waits of `Squashed bit`_. The script fails
on any other outcome, on a time-out, and on a switch that it cannot find.

The message model (replay_messages.m) has the cluster, the replay control and one link partner, with every access a single
message. Emulated cycle numbers are kept modulo 4, the link queues hold two messages each way, and the partner sends two
writes in each of its cycles. It checks that the cluster and the block agree on the run-ahead cycle at every access taken
and at every squash, that a remote write is performed in its own emulated cycle, and that the partner stays at most one
cycle ahead. A message that the receiver's state does not expect is an error: a write response without a write, and a
refused write to a partner that reports its cycles finished only once its writes are answered. From every state, a state
without a pending advance and a state with committed cycle 0 must be reachable.

The pipeline model (replay_pipeline.m) is one bank pair cycle by cycle from T0 to T5, with the local port register, T1, the
local queue, the channel-port register, the remote queue, the signatures, the squash register, the stamps, the squashed
bits, the scrubber and the advance drain, and with the stalls of this document (lf_req_ready, the held channel port, the
two-slot hold, the reserved scrub slot, the R9 rule). A local access carries its own stamp from its take, and a local
write in the queue and the issue slot carries the squashed bit, so that the three tests of `Squashed bit`_ are modelled
as the RTL makes them. The squashed bits of the free stamps are left undefined, because nothing may read them before an
allocation clears them, and rumur stops on any read of an undefined value. Ghost state follows the ideal emulation: the
committed word of each row, the run-ahead cycle's writes, the rows that the run-ahead cycle has read, and the advance
that the cluster has made. It checks in every state:

- the committed version that the stamps select equals the ideal committed word;
- the current slot holds a committed version;
- every line stamp lies between floor_stamp and next_stamp - 1, and an allocated stamp is carried by no line, is not
  squashed and is neither the committed nor the run-ahead stamp (its bit is read after the clearing at its edge);
- a local read of the run-ahead cycle returns the committed word, and no remote write of the committed cycle changes a
  row that the run-ahead cycle has read unless that cycle is squashed before its advance;
- a remote write is performed in its own emulated cycle, and an advance is applied only when the cluster made it;
- no local write of a squashed cycle is written;
- lf_req_ready is low only while an advance is pending or fewer than two stamps are free (the queue room is modelled
  apart, and the model starts after the initialization pass);
- from every state, a state is reachable in which no advance is pending, lf_req_ready is high and no remote write waits.

The pipeline model is cut down to finish within the limit. It leaves out:

- the other seven bank pairs, the crossbars, the response queues and their back-pressure (but for the channel's credit
  with short waits off), remote reads, bank enables and error responses;
- the hash and the seed: each row has one signature bit, and a lookup hits only on the bit of its own row, so no lookup
  hits falsely;
- SRAM contents of row 1, whose local reads only feed the signatures, so only row 0 shows versions;
- any order of arbitration but the local port first, and any phase of the channel's half-rate port but one;
- the words: the cluster writes 1 and the channel writes 0 and 1 in turn;
- response stamps;
- link resets, which discard a waiting remote write or drop responses (:doc:`interface`, Link sessions) and change no
  replay state;
- the initialization pass itself, since the model starts after it (with the switch off, row 0's next slot starts with
  stamp 0 or 1 and either word).

Its sizes are stamps modulo 5, two rows, a reserved scrub slot in every four cycles, two local accesses between T0 and
the grant, and one remote queue entry. At this size a pass is eight cycles. As written, every local access reaches T4
within a few cycles of its take, and no stamp is freed and allocated again while a write waits. With the held-write
switch alone off, the compare of the own stamp finds no error either (2,301,755 states, 160 s).

With short waits off, row 1 stands for a line of another bank. Its reads feed the signatures at T1 and do not enter the
bank's queue, other channels' committed-cycle writes of it may look up in any cycle, and the channel's queue head may
wait for response credit while a local read waits for it under R9. A local write behind that read then waits through
several passes while its cycle is squashed again and again, and its stamp is freed and allocated as the run-ahead stamp
again, which is the case of decision 7. To stay within the limit this run makes no advance and sends no next-cycle
write.

With stamp bits off, the squashed list is two squash entries (free, active or draining, each a range with a hole bit)
under the range and hole rules that they had, and lf_req_ready also waits for a free entry. This run counts stamps
modulo 7. With fewer stamps, two entries never run out while two stamps are free, and the same model finds no error at
5 stamps (2,302,625 states, 170 s) or at 6 (3,705,683 states, 253 s).

Results of ``protocol/run_models.sh`` with rumur 2025.02.02. The runs that find an error stop there, and their state
counts vary from run to run with the order of the four threads.

============================================== ============== ======== ===================================================
Run                                            States         Time (s) Result
============================================== ============== ======== ===================================================
replay_messages                                45,552         0        no error
replay_messages, R4 off                        2,224          0        deadlock: the partner's write waits for a stamp
                                                                       that was squashed (R4)
replay_messages, barrier off                   527,392        3        no error: late writes are refused
replay_messages, case 2 and barrier off        380            0        remote write performed in another emulated cycle
replay_pipeline                                2,301,755      162      no error
replay_pipeline, R2 off                        13,319         0        committed data differs from the emulation
replay_pipeline, R3 off                        72,102         1        a read of the next cycle missed the run-ahead
                                                                       cycle's write
replay_pipeline, R4 off                        1,803,285      15       remote write performed in another emulated cycle
replay_pipeline, R7 and case 5 off             3,170,048      18       line stamp outside the window
replay_pipeline, case 1 off                    210            0        committed data differs from the emulation
replay_pipeline, case 2 off                    67,344         1        remote write performed in another emulated cycle
replay_pipeline, case 3 off                    202,271        1        advance applied that the cluster did not make
replay_pipeline, case 5 off                    766,587        5        line stamp outside the window
replay_pipeline, relabel off                   1,489,584      133      the local port never opens again
replay_pipeline, bit clearing off              902,552        6        a relabel allocates a stamp whose bit is still
                                                                       set from its squash in an earlier pass
replay_pipeline, stamp bits off                43,028         0        lf_req_ready low for want of an entry with two
                                                                       stamps free
replay_pipeline, short waits off               1,267,126      67       no error
replay_pipeline, short waits, held write off   1,042,765      12       a write of a squashed cycle is written
============================================== ============== ======== ===================================================

With R2 off, the four threads find one of two errors first: the one above, or a remote write in T3 or T4 at the apply
edge that is then performed in the next emulated cycle. With R3 off, they find one of three: the one above, a write
taken while the advance was pending that kept the old run-ahead stamp and was not written (committed data differs from
the emulation), or a read taken at the apply edge that kept the old stamp and so was not inserted (a remote write then
changes a row that the committed cycle read). The script accepts any of them.

With R7 alone off, the safety search finds no error in more than 7.8 million states (64 s), because the stamp reserve of
case 5 closes the local port, so the bank idles and the scrubber catches up. Its liveness search does not finish within
the limit, so the run turns off both. The liveness search takes most of the time of the full runs, and the run as
written is the one nearest the limit.

What the models decided:

- The relabel. Without it, squashes of one cycle use up the free stamps while the committed stamp stays the oldest one
  carried, and the cluster cannot replay its cycle (relabel off). The model's cluster pulses cyc_advance after a squash
  only once an access of the replay has been taken, as a real cluster must.
- The squashed stamps are one bit a stamp. With squash entries in their place, a cycle squashed before a pass start
  and again after it holds two entries, and lf_req_ready falls while stamps are free (stamp bits off). A stamp keeps
  its bit when it is freed, so the bit must be cleared when the stamp is allocated again. Without that, a relabel can
  take a stamp that still reads as squashed as the committed stamp (bit clearing off), and the lines that it labels
  would then read as squashed.
- A local write is suppressed by its squashed bit and its own stamp. With the own stamp alone, a write that waits while
  its stamp is freed and allocated again is written as a version of a later cycle (short waits and held write off).
- A remote write takes its stamp at T4, so that a relabel while it waits in its queue does not leave a line below the
  floor.
- A partner should report a cycle finished only once its writes of that cycle are answered. Otherwise a write can arrive
  after the advance and is refused as late (barrier off), which is the outcome that decision 2 gives.

The message model has no squashed stamps or local writes, so decisions 6 to 8 leave it unchanged.

Each error trace is a testbench case in tests/cases/replay_sequences.rst, written as the sequence at the ports.
