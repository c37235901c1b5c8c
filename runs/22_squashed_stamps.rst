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
after 20 minutes when the session's runs were stopped. Run again in the same cache, it took 32 minutes and ended at
-31.6 ps in its own view; the stage's report after the second electrical repair and legalization read -96.5 ps at
bank pair 3's current SRAM write data. That top was not routed.

Where the T4 path goes
----------------------

The worst path of f592ffe's tree stage, bank pair 4's next SRAM read data to its current SRAM's write data at SS on
the placement's estimate (arrival in ps)::

    526.0  rd_out[57] (fakeram_256x64)
    631.0  u_stamp_class/place19127/Y (BUFx12f)       105.0 ps, mostly wire
    873.2  u_stamp_class/_1240_/Y (NOR3x1)            the class, 9 gates
   1009.9  place12442/Y (BUFx12f)                     four buffers for 168 loads
   1137.1  _2130_/Y (AO21x2)                          AND2, AO21, AND2, AO21
   1150.6  u_current/u_ram/wd_in[0]                   required 1098.2, slack -52.4

Two causes were read from it. The write data were mapped as the rule reads (scrubber entry, old next entry or the
access's word), so the class output entered four gates before the pin and one net of the class fed 168 select
inputs. And the first buffer after the SRAM's pin took 105 ps: the class stood far from its SRAMs.

At cad0d67 each new word is one select between the next word and an earlier word (vmb_word_select), mapped first for
delay like the class, so the class enters the last gate of each bit and each select net feeds one word. Unplaced STA
at SS on the synthesized top, from bank pair 4's next SRAM read data: 756.2 ps against 727.2 ps at the next SRAM's
write data (55.7 against 84.7 ps of slack), and the current SRAM's write enable 704.4 against 645.6 ps. The bank
pair's proof against release 1.0 and the extra bench's thirteen runs pass at cad0d67.

The placement of cad0d67 (build/ linked to a new cache folder) read -294.0 ps before repair, -62.9 ps after the first
repair_timing and -48.7 ps after the second, with 1,140 endpoints failing (f592ffe: -122.2 and -75.9 ps). The worst
path now spent 115.9 ps on the wire from rd_out[57] and 62.9 ps on the wire from the class to the selects. The cells
of every bank pair were located on that placement (median position of each group, um):

========= ================== ========================== ==========================
Bank pair SRAM pair (x)      stamp class                squashed-stamp registers
========= ================== ========================== ==========================
0         3.9 to 40.3        x 11.7, y 67.0             x 10.3, y 65.3
3         127.4 to 163.9     x 38.3, y 98.3             x 36.5, y 96.1
4         168.5 to 204.9     x 296.4, y 96.7            x 296.6, y 95.3
7         292.0 to 328.5     x 320.4, y 71.5            x 320.8, y 70.5
========= ================== ========================== ==========================

The classes and registers of banks 0 to 3 were spread into the free core west of the channel row and those of banks 4
to 7 into the free core east of it, up to 130 um from their SRAMs, while the word selects stood under the SRAMs. The
class and its 256 registers are a cluster with few nets to the rest, so global placement moves them to wherever
density is lowest. Three trials of global placement alone (4 threads, the same database) did not keep them: without
timing-driven placement, with timing-driven net weights up to 5, and with every bank pair's class and registers
started below its SRAMs, the classes of banks 4 to 7 still ended at x = 294 to 320 um. Net weights set on the
database (4 and 16 on the 4,273 nets of the SRAMs and the class ports) gave the same placement, so the placer does
not read them.

At a3dac02 each bank pair's cells (3,870 cells, 504.9 um2 at synthesis) are held in an exclusive region of 37.44 by
22.68 um below their SRAM pair during global placement, and the regions are removed before repair and legalization.
The first run stopped at GPL-0301 (405% in a region of 778 um2): the placer counts the PHY band's soft blockage,
641.9 um2, into every region as fixed area. A hard blockage does the same. So during global placement the band's
blockage becomes a region of the band's fixed buffers, and the blockage is put back after it. A region with no
movable cell made the placer diverge at its first step (GPL-0304), so one band buffer is movable there and is put
back where it stood. Global placement alone with such regions kept bank 0's and bank 4's classes at x = 18.7 and
186.0 um, below their SRAM pairs (centres 22.1 and 186.7 um).

The whole placement stage with the regions (a3dac02) was worse everywhere. It began at -429.0 ps with 4,086
endpoints failing and ended at -108.6 ps after both repairs (cad0d67 without regions: -294.0 and -48.7 ps). The
bank pairs' T4 paths still led (bank 7 at -110.9 ps: the class now 50 ps from its SRAM pin, but four single-load
rebuffers and five levels of select buffers behind it), and the paths into the bank pairs from the port registers and
the replay control, which the regions held away from them, read -78.7 to -86.7 ps (-37.1 ps at most without regions).
The regions were taken out again, and the run was stopped at its tree stage.

At c47745e the regions hold only each pair's stamp class and squashed-stamp registers (1,150 cells, 188.8 um2 at
synthesis) in 37.44 by 8.64 um, 8 um below the SRAM pair's halo, so that the word selects keep the rows beside the
SRAM pins and the rest of the pair is free. The placement stage (in a worktree whose place.tcl and vmb_top.tcl
differ from c47745e only in comments) began at -345.1 ps with 3,482 endpoints failing. The first repair_timing ended
at -21.2 ps with 230, and the second met its target with none. The stage's report:

=================================== ======== ============ ======== ===========================================
Placement                           WNS (ps) TNS (ps)     Failing  Worst unit pair
=================================== ======== ============ ======== ===========================================
no regions (cad0d67)                -50.5    -18,083.0    1,148    bank pair 4's T4
each pair's cells held (a3dac02)    -110.9   -64,677.9    1,849    bank pair 7's T4
class and registers held (c47745e)  -2.4     -12.0        12       request crossbar to port 0's request queue
=================================== ======== ============ ======== ===========================================

Utilization at the end of the stage is 71.4% of the core's free area by the placer's count.

The tree stage of that placement ended at +6.7 ps at SS with no endpoint failing (its two repairs went from -104.3 to
-16.6 and +8.3 ps), and the hold stages added 504 and 15 buffers, ending at +8.0 ps at FF. The register tree came
faster than before (224.8 to 300.6 ps over every sink, mean 280.6), and with it not held back the channel pins arrive
12 to 21 ps after their target of 127.3 ps.

Global routing had no overflow but 1,049,494 um of wire (914,009 um on cad0d67's placement without regions). It read
-130.3 ps with 2,254 endpoints failing before its repair, and its three setup repairs ended at -2.1 ps with 2 failing
in their own view. After the legalization and the incremental route the stage's report read -93.9 ps, worst on a path
from the local port into the local queue with two wires of 100.7 and 158.2 ps behind repair's buffers (37.9 fF on
one). On 2133aca's run the same step had cost 37 ps. To tell the legalization from the routes, the stage's database
was routed globally again in a session of its own and repaired once more (a script outside the repository): it read
-105.5 ps, the repair stopped at -88.5 ps, and a legalization limited to 10 by 20 um left -91.6 ps. So the loss is in
the placement's wires, which the placement's estimate did not show: with the classes and registers held, nets from
the local port into the local queue are long (37.9 fF on the worst path's). Detailed routing of this database was started and had not
ended when it was stopped.

Judged at global route, the regions lose: -93.9 ps against -31.9 ps without them (2133aca), which routed to -43.6 ps
and -33.6 ps after the Vt swaps. At bb13929 place.tcl and vmb_top.tcl are as at cad0d67 again, so the flow is that
of 2133aca.

The register tree on SLVT
-------------------------

At f592ffe's tree stage the latest register was at 348.3 ps on the placement's estimate, of which the clock mux
(AO21x2 on RVT) took 44 ps and the six levels of BUFx16f on LVT about 200 ps. Routing added 15 to 18 ps in run record
21. At 722e1e5 the mux and the source buffer are SLVT and the tree builder's buffers too (the leaf drivers and storage
gates stay LVT), and the register tree is held back only while its latest register stays 25 ps inside the limit. On
f592ffe's placement, the tree stage up to its repair (the script cut before it) gave:

============= ====== ====== ====== ====== ======
Group         Sinks  Min    Max    Mean   Spread
============= ====== ====== ====== ====== ======
all           13,555 243.8  319.0  299.3  75.3
gated         9,196  286.8  315.5  300.2  28.7
ungated       4,359  243.8  319.0  297.6  75.3
============= ====== ====== ====== ====== ======

with the channel feeds 143.7 to 149.9 ps against their target of 146.8 ps and every SRAM pair within 3.5 ps of its
target. The sinks include the 16 SRAMs, which are the earliest; the registers alone spread over about 44 ps. On
cad0d67's placement the same tree stage read 243.0 to 317.6 ps (mean 300.7), the register tree held back by one
buffer, and its repair ended at -28.7 ps with 304 endpoints failing.

That top (cad0d67's RTL, the tree of 722e1e5) was taken through global and detailed routing. Global routing had no
overflow; its setup repair ended at -14.7 ps, and the electrical repair after it left -126.5 ps (the fanout split
mended at 0095180). Detailed routing took 59 minutes at 12 threads and ended with 0 violations and 746,897 um of wire.
Extracted at SS, setup read -115.3 ps with 622 endpoints failing, and the ECO's Vt swaps took it to -63.3 ps (182
failing). The run was stopped in the functional hold ECO. The clock report (scripts/clock_report.tcl) on that routed
database and its extraction at SS::

    partition    domain   registers   gated       min      mean       max     limit      skew     limit result
    vmb_top      core       13539    9196     280.2     307.1     328.0       350      47.7        80 PASS

against 296.8 to 357.8 ps (failing) in run record 21. The bank pairs' SRAMs lead their registers by 34.2 to 43.6 ps,
five of the eight pairs under the plan's 40 ps.

The same tree stage was then taken again through global routing with the setup repair after the electrical repair
(2133aca). That repair went from -125.4 to +5.0 ps in its own view over 58 endpoints, and the stage's report after
legalization and the incremental route read -31.9 ps, worst on a request crossbar path into port 3's request queue
whose launch register is clocked 64 ps after its capture register. Detailed routing again ended with 0 violations
(746,946 um). Extracted at SS, setup read -43.6 ps with 546 endpoints failing, and the Vt swaps took it to -33.6 ps
(106 failing). The run was stopped in the functional hold ECO, so that the next run's detailed routing had the memory.
The clock report on that routed database: 279.4 to 326.7 ps at SS, skew 47.3 ps. Resumed later in the same cache, the
functional hold ECO read -7.0 ps of hold at FF before its repair, took 2 cells to a slower twin and added 48 cells
(worst hold after its first round -3.1 ps), and routed 58 nets again; its detailed route was in its 31st iteration
with 10 violations when the session's runs were stopped.

Not run
-------

- Detailed routing, the routed-database ECO stages, the GDS and the hand-off views of the top at 32e7a52, its
  sign-off, `make own-signoff` and `make handoff`. The layout of record stays run record 21, of the RTL before the
  squashed stamps.
- The top's sign-off on any layout of the squashed stamps. The channel's sign-off at 52ec493 gave SIGNOFF OPEN, 23
  passed, with run record 21's figures (setup +28.9 ps, hold +4.2 ps, 3.12 mW).
- ``make flow-eco-cases`` on the two-pass legalization of run record 21.
- doc/register_activity.rst is release 1.0's measurement and was not run again.
