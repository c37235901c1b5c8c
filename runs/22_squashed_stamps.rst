Squashed stamps: one bit a stamp, laid out with the repairs
===========================================================

Changes
-------

The four squash entries ran out under ordinary traffic in which the cluster advances: with 200 committed-cycle writes
a partner and an emulated cycle and an advance once they are answered, nearly every emulated cycle was squashed and
opened a range that stayed in use to the end of the next pass. On the RTL of 670b5f9 the extra bench's new run
squash_entries_advancing read lf_req_ready low outside pending advances in 10,674 to 10,878 of 16,384 cycles, and the
local port took 0.33 to 0.34 accesses a cycle. The RTL changed in these points (doc/replay.rst, Squashed stamps):

- Each bank pair keeps a 256-bit stamp_squashed. lf_squash sets the bit of runahead_stamp, the edge after each
  stamps_step (a squash, an advance or a pass start) clears the bits of the copied runahead_stamp and committed_stamp,
  and the register loads behind 13 storage gates only at those edges. The replay control loses its entries and the
  entry term of local_open.
- The stamp class is a module of its own (vmb_stamp_class). flow/synth.tcl maps it first with ABC against 100 ps,
  because its input, the SRAM's read data, arrives about 220 ps into T4 and ABC cannot be told so. The channel's
  netlist came out byte for byte the same.
- In T4 the SRAM address no longer waits for the class (R1 leaves the next slot empty), and a write's current-slot
  data follow the run-ahead compare alone, so the squashed lookup drives only the enables and one selected word.
- flow/cts_top.tcl sizes the top's leaf drivers against 68 ps with ICGx2 to ICGx5 (no DC gates), which on run record
  21's placement read 329.8 ps of latest core insertion at the tree stage against 342.1 ps.

Top synthesis: 80,904 cells against 68,190 at e71c56f.

Placements on the way
---------------------

Three placements of the top in one cache (/var/cache, build/ linked to it) decided the RTL of the class. Each stage
repeats exactly at its fixed thread count.

=============================================== ========== ======== ========== ===================================
RTL                                             Start (ps) WNS (ps) Failing    Worst after repair
=============================================== ========== ======== ========== ===================================
bits cleared from runahead_next, committed_next -536.6     -81.5    3,969      replay control; 256 bitmap flops a
                                                                               bank pair at -63.7 from the local
                                                                               port through apply and the decoders
bits cleared one edge later, index lookup       -446.6     -165.8   2,355      repair stopped; a second
                                                                               repair_timing on the same database:
                                                                               -65.6 at the bank pairs' T4
class module mapped for delay (52ec493)         -282.3     -98.7    1,814      bank pair 3's T4, next SRAM to
                                                                               current SRAM write data
=============================================== ========== ======== ========== ===================================

In the second placement ABC had mapped the lookup ``stamp_squashed[next_stamp]`` into a chain of AO21 and OA21 cells
after the SRAM pins, because the class had slack in ABC's view. Unplaced STA at SS on each synthesized top, from the
next SRAM's read data to an SRAM's write data of bank pair 4:

================================================ ============ ===================
Lookup                                           Class ready  SRAM write data
================================================ ============ ===================
index, mapped with the rest                      600 ps       816.2 ps
one-hot selects of 16, mapped with the rest      567 ps       782.1 ps
vmb_stamp_class, mapped first against 100 ps     470 ps       709.8 ps
================================================ ============ ===================

On the placement of 52ec493 the worst path is the run-ahead compare that now selects the current slot's data: the
read data of stamp bit 63 reach the compare through a BUFx2 at 90 ps of slew, and the select reaches its 64 loads
through two BUFx2 fanout buffers of 25 and 32 loads (60 and 76 ps).

The tree stage
--------------

The first tree stage on 52ec493's placement stopped in the leaf-driver sizing on a division by zero
(``cts_top.tcl, 108 domain error``). One storage gate, ``g_port[1].u_response_queue/g_entry[2].u_tag_fields``'s, had no
clock arrival: after the second run of the tree builder its clock pin was unconnected, although the builder had
reported all 806 sinks covered. It was connected to the clock source on the placed database. The cause inside the
builder was not found. flow/cts_top.tcl now connects a storage gate that the tree leaves unclocked to the leaf net of
the nearest storage gate and names it, and leaves any driver without clocked loads out of the sizing.

With the gate left out of the sizing, the stage's repair ended at -42.2 ps with 1,260 endpoints failing (worst at bank
pair 5's next SRAM write data), against +8.6 ps in run record 21. Its clock balance at SS on the placement's estimate:

============= ====== ====== ====== ====== ======
Group         Sinks  Min    Max    Mean   Spread
============= ====== ====== ====== ====== ======
all           13,545 271.9  350.3  325.4  78.4
gated         9,186  311.8  350.3  326.5  38.5
ungated       4,359  271.9  343.9  322.9  72.0
============= ====== ====== ====== ====== ======

The leaf drivers were sized to 343.2 ps, against 329.8 ps on run record 21's placement with the same settings. The
latest registers are bank pair 1's stamp_squashed flops, 20 behind an ICGx3 on clkbuf_6_0__f, a BUFx16f with 20
loads and 39.4 fF six buffers below the source. Routing raised the latest insertion by 15 to 18 ps in run record 21, so
the clock report's 350 ps is expected to fail on this tree.

The tree stage again, with the gate connected (``cts_top: storage gate ... left unclocked by the tree, connected to
clknet_6_38__leaf_clk_source_out``), gave the same balance within 0.1 ps and -42.2 ps with 1,271 endpoints failing.
To find the driver that sets the sizing's target, every leaf driver was set to its fastest size on that database and
its registers' mean arrival read at SS (placement estimate, derates off):

=============================================== ================ ===== ============== =======================
Leaf drivers                                    Input (ps)       Loads Mean (ps)      Leaf net above
=============================================== ================ ===== ============== =======================
bank pair 1, 11 squashed-stamp gates            301.7 to 305.2   19-20 351.5 to 355.5 clknet_6_0__leaf
bank pair 0, 6 squashed-stamp gates             296.9 to 298.5   19-20 343.2 to 347.0 clknet_6_1__leaf
bank pair 2's T4 fields, a request queue slice  282.6, 290.3     19    338.6          clknet_6_25, clknet_6_5
=============================================== ================ ===== ============== =======================

clknet_6_0__leaf is driven by a BUFx16f with 20 loads and 39.4 fF.

So the bound is the squashed-stamp gates of bank pairs 0 and 1. Each bank pair's 13 gates sit at nearly one point (the
centre of their flops, which are interleaved), so the builder hangs them on one or two leaf nets, whose buffers are the
latest of level 6. The next step was to spread those gates over more leaf nets (below).

Global routing of 52ec493's tree ended its extra iterations with no overflow (917,725 um of wire) and read -199.3 ps at
SS with 2,397 endpoints failing before its repair, worst at the bank pairs' T4 fields from the request queues. That is
far from met, so the run was stopped during the stage's repair and not routed, and the next one began from the RTL of
32e7a52 with the squashed-stamp gates split by lookup group.

Gates by lookup group, and a second repair
------------------------------------------

At 32e7a52 each bank pair's stamp_squashed is 16 gated registers of 16 bits, one for each group of the lookup. In a
cache of its own (build/ linked to another folder, the channel copied in and kept by its content stamps), the
placement read -122.2 ps with 1,802 endpoints failing when repair_timing stopped, and the tree stage sized its 830
leaf drivers for 336.8 ps (against 343.2), with no gate left unclocked:

============= ====== ====== ====== ====== ======
Group         Sinks  Min    Max    Mean   Spread
============= ====== ====== ====== ====== ======
all           13,555 268.0  348.3  326.1  80.3
gated         9,196  312.1  344.3  327.0  32.2
ungated       4,359  268.0  348.3  324.2  80.3
============= ====== ====== ====== ====== ======

The gated registers came 6.0 ps earlier, and the ungated ones now set the latest arrival. A trial of the same tree
with the builder's sink clustering size at 32 in its second run (a copy of flow/gated_tree.tcl outside the repository)
built the same six levels, because the builder still stopped its H-tree at 15 sinks, and was stopped. The tree's six
levels of BUFx16f take about 200 ps, and the clock mux (an AO21x2) 44 ps of the rest.

At f592ffe both the placement and the tree stage run repair_timing a second time. On the same placement the second
call took the top from -122.2 to -75.9 ps (1,309 endpoints failing), worst again at a bank pair's T4.

The tree stage at f592ffe ended at -52.4 ps with 573 endpoints failing (-7,125.3 ps in total), against -42.2 ps with
1,271 failing (-26,398.1 ps) after one repair on 52ec493's placement. The first call ended at -67.3 ps with 1,429
failing, and the second took it there. The functional hold stage then added 617 buffers and the shift-mode stage 19,
both ending at +8.0 ps at FF.

Global routing at f592ffe ended its extra iterations with no overflow and read -122.2 ps at SS with 2,251 endpoints
failing before its repair (52ec493: -199.3 ps, 2,397), worst at the local queue. Its repair had printed no progress
after 20 minutes when the session's runs were stopped, so this top has not been routed.

Not run
-------

- Detailed routing, the routed-database ECO stages, the GDS and the hand-off views of the top at 32e7a52, its
  sign-off, `make own-signoff` and `make handoff`. The layout of record stays run record 21, of the RTL before the
  squashed stamps.
- The top's sign-off on any layout of the squashed stamps. The channel's sign-off at 52ec493 gave SIGNOFF OPEN, 23
  passed, with run record 21's figures (setup +28.9 ps, hold +4.2 ps, 3.12 mW).
- ``make flow-eco-cases`` on the two-pass legalization of run record 21.
- doc/register_activity.rst is release 1.0's measurement and was not run again.
