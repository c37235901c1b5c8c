Stamp class selects and bank pair cells under their SRAMs
=========================================================

The top of 31ba0fd missed setup at SS on the T4 paths from the next SRAMs (run record 23). Two changes close them at
placement: the stamp class forms the three selects that it decides, and each bank pair's stray cells are moved under
its SRAMs after global placement (flow/bank_pull.tcl). Every figure here comes from one cache that began empty.

Where the classes were placed
-----------------------------

On the top of 31ba0fd, global placement (12 threads, the flow's own step) put each bank pair's stamp class and
squashed-stamp registers far from its SRAM pair's pin gap, to the free core west and east of the channels (median of
the class and squashed-stamp cells, um)::

    pair   pin gap x   class median (x, y)   cells farther than 30 um in x
       0        22.1        (11.5,  66.4)        0 of 1,186
       1        63.1        (22.9,  43.9)    1,162 of 1,208
       2       104.2        ( 9.9,  99.0)    1,194 of 1,194
       3       145.7        (37.9,  97.7)    1,176 of 1,176
       4       186.7       (296.6,  96.1)    1,193 of 1,193
       5       227.7       (320.7,  98.8)    1,209 of 1,209
       6       269.2       (310.6,  47.4)    1,166 of 1,185
       7       310.3       (320.8,  71.2)        0 of 1,189

Moving them back
----------------

From that one global placement, six ways of moving each bank pair's stray cells (farther than 30 um in x from the pin
gap, or 60 um below the SRAMs, 272 to 2,628 cells a pair) into a box 24 um wide under the gap were each taken through
the rest of the placement stage (repair, legalization and timing repair, in scratch copies of flow/place.tcl at 4 or
6 threads). Slack is at SS on the placement's estimate after the stage's repair:

============================================== ============= ========== ================ =========================
Trial                                          Legalized     WNS (ps)   TNS (ps)         Worst T4 slack from the
                                               HPWL (um)                                 next SRAMs, pairs 0 to 7
============================================== ============= ========== ================ =========================
A: none (the flow of 31ba0fd)                  566,917       -50.5      -18,083.0        -31.0 to -50.5
B: moved, then legalized                       932,489       -239.6     -252,597.8       -86.0 to -239.6
C: moved and held, the boxes' other cells      1,520,213     -713.9     -1,474,323.4     -230.0 to -713.9
placed again incrementally
D: moved and held at 0.8 of their area,        660,408       -64.9      -2,339.0         +14.7 to -24.5
second placement from the present positions
E: as D, ranked, then a third placement with   557,347       -55.0      -23,104.0        -28.3 to -55.0
every cell free
F: as D, ranked, at 0.6 of their area          597,346       -69.1      -2,400.3         +6.8 to -25.2
============================================== ============= ========== ================ =========================

Legalizing the moved cells where they overlap the others (B) scattered each cluster, and an incremental placement of
the boxes' other cells (C) more than doubled the wire. Held in their boxes while a second placement spread the rest,
the clusters stayed under their SRAMs (D, F), and the total negative slack fell to an eighth. Set free for a third
placement (E), they spread out again as in A. Ranking the cells in x and y and a box at 0.6 of their area (F) left
10% less wire than D. F is the flow's step. In D and F the worst path was the local port to the local queue (-64.9
and -69.1 ps, 18 and 22 paths), whose queue had moved about 18 um west into the space the classes left.

The T4 path with the class under its SRAMs
------------------------------------------

In D the worst T4 path of bank pair 3 (next SRAM read data to its own write data, at SS on the placement's estimate)
spends 356 ps in the class, then two gates and a buffer (57 ps) form next_takes_next behind it, and a tree of four
buffers (96 ps) drives the word select's 64 bits::

     239.8  u_next/u_ram/rd_out[57]
     605.8  u_stamp_class/_1240_/Y (NOR3x1, committed)
     664.1  _2143_/Y (NOR2x1, t4_scrub and committed)
     760.4  u_next_word/place10932/Y (BUFx6f, last of four)
     836.4  u_next/u_ram/wd_in[1]      required 811.9, slack -24.5

The selects are now formed inside the class (commit 5339820, doc/design_review.rst, Stamp class selects), so that the
lookup enters their last gate. Mapped alone with the flow's script against the kit's SS Liberty, with the stamp at
240 ps and the squashed bits at 60 ps, the class's lookup takes about 270 ps (a form with the decoders and selects as
submodules took 323 ps and was dropped).

The flow of this record
-----------------------

The top of this record's commit, synthesized with the new class and placed with F's step at the flow's 12 threads:

============================ ============================= ============================================
Stage                        Setup at SS                   Note
============================ ============================= ============================================
placement (31ba0fd, run 22)  -50.5 ps, 1,148 failing       classes up to 130 um from their SRAMs
placement (this record)      -31.2 ps, 19 failing,         no T4 path fails; local port to local queue
                             TNS -377.8 ps                 (17 paths), replay control -1.7 ps
============================ ============================= ============================================

The placed top has 90,607 cells, 12,301.3 um2 of cell area, 71.2% utilization of the core as the stage reports it,
and 4.6% SLVT.
