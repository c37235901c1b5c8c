Specification
=============

Brookite-VMB is the cycle-versioned design memory of one emulation-processor cluster. The chip carries six of them.
Four channel partitions each terminate one 72 Gb/s link, and the top serves their remote accesses and the cluster's own
local fabric port from eight bank pairs of SRAM. Every line is kept in two versions, so that an emulated cycle that ran
ahead on stale data can be squashed and replayed. The block is built in ASAP7 at 1.125 GHz. The channel is hardened once
and placed four times.

What is seen at the ports is in :doc:`interface`, the rules of versions and replay in :doc:`replay`, and the top's
pipeline in :doc:`pipeline`.

Levels and units
----------------

============ ========================= ============ ==================================================================
Level        Unit                      Clock        Function
============ ========================= ============ ==================================================================
vmb_channel  clock generation          clk_core     divider count, gates for clk_half and clk_quarter, phy_clk, phases
vmb_channel  PHY receive, RX gearbox   clk_quarter  256 bits at the quarter rate to two 128-bit flits at the half rate
vmb_channel  deframer                  clk_half     type decode, CRC-32 check, link counts
vmb_channel  RX queue                  clk_half     QUEUE_DEPTH received accesses
vmb_channel  configuration             clk_half     bank enables and hash seed from configuration flits
vmb_channel  request port              clk_half     one access per half-rate cycle to the top, with the link epoch
vmb_channel  TX queue and framer       clk_half     QUEUE_DEPTH responses, CRC-32, credits, stale-epoch drop
vmb_channel  TX gearbox, squash notice clk_quarter  two flits to one PHY word, squash notice from the core domain
vmb_top      channel-port registers    clk_core     phase-qualified capture and launch, cycle check, link sessions
vmb_top      local port                clk_core     128-bit valid/ready request and response
vmb_top      request crossbar          clk_core     five sources to eight banks, per-bank issue
vmb_top      bank pair (eight)         clk_core     two 256x64 SRAMs, stamp compare and select, read-modify-write, scrub
vmb_top      response crossbar         clk_core     eight banks to five destinations
vmb_top      replay control            clk_core     stamps, signatures, squash, advance, squashed stamps
============ ========================= ============ ==================================================================

SRAMs, clock gates, the scan clock mux and synchronizers sit behind the wrappers vmb_sram, vmb_clock_gate,
vmb_clock_mux and vmb_sync. The SRAM is the kit's fakeram_256x64 (16.72 x 42 um, 218 ps from clock to data, 50 ps
setup and hold on every input).

Throughput
----------

A PHY word carries two flits and arrives once a quarter period, so each link moves one flit each half period. With every
received flit an access, a channel offers 0.5 accesses per core cycle, and the four channels and the local port together
offer 4 x 0.5 + 1 = 3.0 accesses per core cycle. That is the block's rate. In steady traffic with banks chosen at
random the ports take nearly every offered access, and about one access in 2,000 waits for a full queue.

The eight banks have one issue slot each per core cycle. A write holds its bank for two slots (R1) and the scrubber takes
one slot in sixteen, so with half of the accesses writes a bank is busy 3.0 x 1.5 / 8 + 1/16 = 63% of the time. The
queues in front of the banks absorb the random conflicts.

Each link's flow control is a loop of credits. A received access frees its RX queue entry when the top takes it, and the
freed count returns to the partner in the next transmitted flit. The partner can have at most QUEUE_DEPTH accesses in
flight, so the link runs at full rate only while the loop, counted in half periods, is no longer than QUEUE_DEPTH. Below
a depth of 8 the rate falls toward 2.5 accesses per core cycle (R5). QUEUE_DEPTH is set from the first synthesis within
8 to 12.

Clocks and modes
----------------

=============== ==================================== ============ ============== ======
Clock           Source                               Period       Setup / hold   Mode
                                                                  uncertainty
=============== ==================================== ============ ============== ======
clk_core        top port clk_core                    888.889 ps   27 / 8 ps      func
clk_half        channel clock gate on the core tree  1,777.778 ps 53 / 8 ps      func
clk_quarter     channel clock gate on the core tree  3,555.556 ps 107 / 8 ps     func
clk_quarter_fwd channel port phy_clk                 3,555.556 ps 107 / 8 ps     func
clk_scan        top port clk_scan                    5,000 ps     107 / 8 ps     shift
=============== ==================================== ============ ============== ======

The divided clocks are made by clock gates on each channel's core tree, so a divided sink differs from a core sink by one
gate delay (R11). Every transfer between ratios is a single-cycle path of the faster clock: the top launches toward a
channel only at the start of a phase cycle and samples a channel's half-rate outputs only in the cycle after one, as
:doc:`interface` states. The timed relations are core to half and half to core at the channel port, half to quarter and
quarter to half in both gearboxes, and core to quarter for the squash notice. None of them needs a multicycle path or a
false path, and no clock groups are used.

The scan-clock uncertainty is our own choice, since the requirements give none.

There are two modes. In func, scan_mode and scan_en are 0. In shift, both are 1, the top's clock mux drives the core tree
from clk_scan and scan_mode holds the channels' gates open.

Port budgets
------------

Port budgets count from the mean clock arrival at our registers, as the fabric's registers are balanced to ours (R12).
An output of the local port therefore keeps 888.9 - 490 - 27 = 372 ps for the register's clock-to-output and the
crossing of the SRAM row, and an input keeps the same for its path to the first register. cyc_advance keeps
888.9 - 445 - 27 = 417 ps.

The PHY ports are timed against the forwarded clock at the phy_clk pin. An input leaves 3,555.6 - 1,420 - 107 = 2,029 ps
from the pin to the first flop, less the setup time and the difference between phy_clk's pin and the capture clock.

Channel timing views
~~~~~~~~~~~~~~~~~~~~

The top times each channel through the channel's Liberty view. Every input of the view has a setup and a hold value
against the channel's clk_core pin, and the top adds clk_core's uncertainty to both. write_timing_model takes these
values from clk_core alone, from a sharp edge at the pin and without derates, so on its own it lets the top's data
arrive later than the channel can take it, in three ways:

- An input captured by a clk_half or clk_quarter register meets 53 or 107 ps of setup uncertainty, not 27.
- The top's slew at the pin slows the channel's input buffers. In flat timing of run record 09, 0.17 ns from an AOI22x1
  took three of them from 27.5 to 81 ps.
- The 5% derates act on the channel's input path and on its own clock path.

The views stage therefore characterizes setup with a transition of 100 ps at every data input and hold with a sharp
edge, the worse case for each. It then times the channel again with clk_half and clk_quarter defined and the derates
on, and raises each setup and hold value by the slack that this timing loses against the model. No value is lowered.
Every input with an arc carries 100 ps as its max_transition, so the top's repair holds its drivers to that figure and
sign-off judges it as a Liberty limit.

We take 100 ps because a BUFx2 at SS reaches it at about 13 fF (the kit's Liberty), which is the pin and about 70 um of
wire at 0.17 fF/um. A driver within that reach of the pin meets it, and a longer or weaker drive gets a buffer from the
top's repair. At 100 ps the channel's input paths take about 30 ps more at SS than from a sharp edge (17 to 22 ps at
FF), and 0.17 ns would cost another 13 ps.

The raises on the routed channel of run record 11 are:

============================= ============================ ========================== ========================
Inputs                        Capture clock                Setup raise, SS / FF (ps)  Hold raise, SS / FF (ps)
============================= ============================ ========================== ========================
rsp_*, req_ready              clk_half                     38.5-52.3 / 33.3-41.4      11.5-13.3 / 6.8-7.7
sq_*, phy_rx_*                clk_quarter                  91.4-94.7 / 86.7-88.3      10.4-13.3 / 6.2-7.4
core_rst_n, scan_in*          clk_core or clk_half         11.6-39.7 / 6.4-33.8       10.3-13.2 / 5.7-7.1
link_rst_n                    none (maximum delay)         1.6-1.9 / 0.9-1.2          no hold arc
============================= ============================ ========================== ========================

Of a setup raise, 26 ps (clk_half) or 80 ps (clk_quarter) is uncertainty and the rest is derate. Hold uncertainty is
8 ps for every clock, so a hold raise is derate alone. With these views the setup and hold values of the north inputs
that we compared (rsp_valid, rsp_data, rsp_tag, req_ready, sq_valid, sq_cycle, core_rst_n, scan_in) equal the
channel's own functional timing from the pin at 100 ps to within 0.1 ps, at SS and at FF. The earlier view gave
rsp_valid a setup value 67.5 ps below that at SS.

Every arc that starts at clk_core, the clock-to-output arcs and each input's setup and hold, is taken at a 40 ps edge
on that pin, and clk_core carries 40 ps as its max_transition. The channel's own constraints put a BUFx4 on the pin,
which gives 34 to 40 ps. In run record 11 the views took the pin at a sharp edge, while the top drove it at up to
145 ps from a trunk shared by the four channels. The forwarded clock's path starts with a BUFx4 and a register, which
a slow edge delays more than the gated tree that launches the transmit data, so the view gave phy_clk 30 ps early
against flat timing and the top read the transmit hold as met where flat timing missed it by 18.4 ps at SS. The top's
tree now ends each channel feed at a buffer just above the pin.

The channel repairs its transmit outputs to 25 ps of hold at FF, where its constraints ask 8 ps, because behind the
top's port buffers the same outputs read about 20 ps worse. The forwarded clock's port buffer drives the PHY's 10 fF
and the data buffers drive 4 fF, and flat timing reads hold inside a block 4 to 6 ps worse than the block alone.
The flop after the phy_clk register in its scan chain is repaired against 20 ps of hold uncertainty. That register is
clocked about 49 ps ahead of the divider's other flops, and on the routed channel its hop read 11 ps worse than on
placement's estimate (run record 16).

Floorplan
---------

The planned sizes are about 22,000 cells per channel, 3,000 um2 after scan, and about 17,000 cells, 2,500 um2, of the
top's own logic, beside 16 x 16.72 x 42 = 11,235 um2 of SRAM. We define a channel's utilization as cell area over its
core, and the top's as its own cells and SRAMs over the top's core less the channel footprints and the gaps beside them.

- Channel: 3,000 / 0.62 = 4,840 um2 of core, about 68 x 72 um.
- Top width: four channels and three gaps of 10 um, 4 x 68 + 3 x 10 = 302 um, plus margins, so about 310 um.
- Top height: (2,500 + 11,235) / 0.56 = 24,530 um2 for the top's own core, and the channel row takes 302 x 72 = 21,740,
  so (24,530 + 21,740) / 310 = 149 um, about 155 um with the edge margins.

The first synthesis set these figures again (run record 01): with QUEUE_DEPTH at 12, a channel is about 14,000 cells
and the top's own logic about 70,000, almost all of it in the per-source request and response queues. These are the
sizes that sign-off holds the levels to. The outline was fixed at RTL freeze at 331.776 x 166.860 um.

- The four channels stand in lane order 0 to 3, west to east, 7 to 10 um apart, one empty row above a band of eight
  standard-cell rows (2.16 um) along the top's south core edge. The gaps carry routing only. Without the empty row the
  band's top rail touched each channel's obstruction (run record 11).
- The band holds one buffer for every PHY port (2,060 BUFx4 cells), each under the channel pin that it serves, with
  the port on the die edge straight below. This departs from the requirements, which have the channels abut the south
  edge. A channel on the edge makes its pin and the top's port one point, so no buffer fits, and every port that
  switches needs one. Each channel has about 515 buffers of 0.378 um under its 59.94 um, which fill 3.3 rows. Eight
  rows leave them at about 40% of the band's sites, so each buffer sits within a few microns of its pin and the
  buffers' pins do not crowd the lower metal. Rows are cut 2 um clear of the channels' north edges and of the SRAM
  row, as before, and the band's rows are then laid again whole below the channels.
- clk_quarter_fwd stays defined on each chN_phy_clk port, so its buffer is inside both the receive and the transmit
  checks, and phy_clk and its data use the same buffer cell so that both see the same delay at the edge.
- Inside a channel the receive path runs north up the west half and the transmit path south down the east half. The PHY
  registers sit at the pins, and the gearboxes and CRC logic are placed a row of registers in from them, under a
  placement density limit, because at 62% they congest beside the pins.
- The sixteen SRAMs form one row flush with the top's north core edge, in facing pairs (one mirrored) so that each pair's
  left-edge pins share one narrow gap. fakeram blocks M1 to M4, so signals cross it on M5 and M7. Bank pair k sits above
  the band of logic that serves it. Both SRAMs of a pair are turned upside down, which brings their clock pins to the
  south end of the gap beside the rows. With the clock pins at the north end, the 45 um wire up the gap to two 25 fF pins
  took 134 to 138 ps with its buffer at SS in run record 11, and banks 6 and 7, routed on M3, missed hold by 30 ps.
- The band between the channels and the SRAM row holds the channel-port registers above each channel, the crossbars,
  and the replay control and signatures at the centre. The local port's registers sit at the band's north edge under the
  middle of the SRAM row.

Clock gating
------------

Revision 1.1 gates the clocks of held storage. Each gated group is a vmb_gated_register: its flops carry no reset and
no recirculating mux, and they load their D input at every edge that their gate passes. The group is split into
slices of at most GATE_FLOPS = 20 flops, each behind its own vmb_clock_gate with the group's enable, so that every gate
drives about one leaf cluster of the tree and stands where a leaf buffer would. The gate's test enable is scan_en at
both levels, so in shift every gated flop takes every clk_scan edge, and capture takes the functional enables.

=========== =================================== ======= ======= ====== ====================================================
Level       Storage                             Groups  Flops   Gates  Enable
=========== =================================== ======= ======= ====== ====================================================
vmb_channel RX queue entry                      11      924     55     staged valid and staged pointer equal to the entry
vmb_channel TX queue entry                      12      876     48     push, registered not-full, write pointer
vmb_top     channel request queue payload       4 x 8   2,432   128    free_slot: entry invalid or granted at this edge
vmb_top     local request queue payload         14      1,148   70     free_slot, as above
vmb_top     response queue word                 5 x 8   2,560   160    the push from the response crossbar, decoded from
                                                                       the fill pointer, and a registered count below
                                                                       the depth
vmb_top     response queue tag fields           5 x 8   400     40     the note in T3, decoded from the note pointer, and
                                                                       a registered count of noted entries below the depth
vmb_top     bank pair T4 fields                 8       600     32     t3_valid, the initialization pass or reset
=========== =================================== ======= ======= ====== ====================================================

The groups were chosen from the activity of release 1.0's workload run (:doc:`register_activity`). An entry of a
request or response queue loads on 6 to 13% of core edges, an RX entry on 4% and a TX entry on 8% of half-rate
edges, and the T4 fields hold in 59% of core edges. Every enable comes from registers or from a few gates after them.

What stays ungated:

- Valid bits, pointers, counters and every register with a reset, because a synchronous reset behind a shut gate
  never acts. The bank pair's rsp_data and rsp_stamp are reset to zero in idle slots for the response crossbar's OR,
  so they stay as they are.
- Every register of a path between ratios (case G2 of the design review). In release 1.0 these included every RX and
  TX queue entry, whose data came from the quarter-rate PHY word and went to the quarter-rate PHY register through the
  deframer and framer, and every entry of the top's four channel response queues, whose head drives rsp_* into the
  channel's half-rate input register. Revision 1.1 moves each of these crossings onto one new ungated register. The RX
  queue takes the access into a staging register at every half-rate edge and writes the entry from it at the next
  edge, with the head read bypassed from the staging register while it holds the head. The TX queue and the channel
  response queues keep a read-ahead head register that always holds the entry at the read pointer and drives the
  head outputs alone. Each queue is proved equal to its release 1.0 module at the ports (``make proof-channel-queues``
  and ``make proof-top-queues``).
- The local port's request and response registers, which load on 92 to 100% of core edges in the workload.
- Groups with no load condition: the signature unit's T2 hashes (four groups of 16 flops). They would need a new
  enable, which this revision does not add. The local queue's squashed bits (14 flops) are not gated either, because a squash must set
  them in entries whose payload gate is shut.
- The divider and its gates, phy_clk and the SRAM clock pins.

The enable of a gate must reach it before the gate's clock pin, which sits one gate delay ahead of the flops. At SS the
ICG's enable setup is 45 to 55 ps at the tree's slews, and the gate takes 40 to 60 ps from its clock pin to its flops
(the kit's Liberty), so an enable launched from a core register has 888.9 - 27 - 55 - 60 = 747 ps, and one on
clk_half 1,777.8 - 53 - 55 - 60 = 1,610 ps. The queue enables are a pointer decode and a few gates after registers,
and the T4 enable is the crossbar's grant register through one OR, so each uses a small part of its budget. The
enable's hold at FF is helped by the gate's early clock.

A gate on clk_half stands behind the channel's divider gate, so its flops see two gates in series from clk_core. The
limits of the clock trees below hold for these flops as for every other.

Clock trees
-----------

========================================== ============
Figure                                     Limit
========================================== ============
Core insertion delay at top flops          350 ps
Core insertion delay at channel flops      595 ps
Divided-clock insertion delay              714 ps
Skew per domain within a partition         80 ps
Core skew across the hierarchy             100 ps
Core to divided skew at crossing registers 100 ps
========================================== ============

The top's tree feeds each channel's clk_core pin early enough that the channel's flops, core and gated, arrive with the
top's flops. SRAM clock pins are taken off the macro tree and clocked 40 to 60 ps ahead of their bank's registers, which
helps the read cycle and the SRAMs' 50 ps input hold at the fast corner (R10).

The tree's feeds leave a BUFx16f beside the clock mux. One BUFx24 trunk along the channels' north edges drives an end
buffer just above each channel's clk_core pin, all SLVT. One LVT BUFx24 trunk along the SRAM row drives two RVT branch
buffers, each beside its four pairs, and they drive an end buffer at the foot of each pair's gap, a few microns from
both clock pins. Global routing keeps clocks on M4 to M6 only on nets that drive buffers, so each end's buffer also
keeps its trunk on the clock layers. A channel's pin is held to the top's register mean less the channel's own mean
insertion from the pin, 163 ps at SS (99 ps at FF) since revision 1.1's storage gates, and each SRAM pair to 57 ps
before its bank's registers at SS, near the top of the window because the lead shrinks at FF. Each end that arrives
early is delayed to its target by BUFx4 stages in front of its buffer, and the last stage or the end buffer then takes
the size, BUFx4 to BUFx24, that brings its pins nearest the target. The flow repairs hold at the macros' inputs against
20 ps of uncertainty in place of 8.

On run record 12's routed top every SRAM pair leads its registers, by 26 to 58 ps at SS and 15 to 37 ps at FF. The
channels' pins arrive 8 to 28 ps after their target at SS, because the register tree was not held back, and the core
skew across the hierarchy is 46 ps (SS) against 100. At revision 1.1's tree stage (run record 16) the SRAM feeds land
within 3.2 ps of their targets at SS, while the channel pins arrive 4.1 to 12.7 ps late. The channel feed is SLVT
throughout and arrives late at its best end-buffer size, and the register tree cannot be held back further under the
350 ps insertion limit.

Power
-----

Channels route on M1 to M6 with supply pins on M6, and the top on M1 to M7. The top's grid has M5 straps over the SRAMs'
M4 pins and the cell rails, M6 straps outside the channel footprints, and M7 straps that join both and the channels' M6
pins (R14). The 3% static IR-drop budget is split 1% to the channel and 2% to the top, since the two drops add, with
3.5 mW for each SRAM.
