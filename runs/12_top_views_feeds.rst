Top: channel views at the pin's edge, SRAMs turned, routed-database ECO by swaps
================================================================================

Run 11 left the top with a hold miss at FF at the SRAM inputs of bank pairs 6 and 7 (-29.9 ps), and flat timing with
hold misses at the PHY transmit outputs (-18.4 ps at SS) that the top's own timing read as met. This run finds the
cause of each in the layout of run 11, fixes it where it arises and rebuilds both levels, the channel at 4 threads and
the top at 8 (RTL f807f8c, flow of 377a564).

Causes in run 11's layout
-------------------------

Global routing keeps clocks on M4 to M6 only on nets that drive buffers. A net to clock pins alone is routed as a
signal. The guides of run 11 show it::

    clk_channel_feed_trunk_out  M2 141.4 um, M6 69.0 um      (the four channels' clk_core pins)
    bank6_sram_clock_end_out    M3 42.8 um                   (two SRAM clock pins at the top of the gap)
    bank0_sram_clock_end_out    M5 45.0 um

- The channels' pins hung on the trunk, so the trunk went on M2 and drove the pins with 98 to 145 ps edges. The
  channel's view took every arc from clk_core at a sharp edge. At 100 ps the forwarded clock's path (a BUFx4, the
  divider register and the port buffer) slows by 23 ps and the transmit data's gated tree by 16 ps, so the view gave
  phy_clk about 30 ps early against flat timing, which found the transmit hold at -18.4 ps where the top read +19.7.
- Each SRAM pair's clock pins sat at the north end of a 45 um wire up the 3 um gap. With its two 25 fF pins that wire
  took 134 to 138 ps with its BUFx16f at SS, on M5 as on M3. At FF the clock report's new section puts banks 6 and 7,
  routed on M3, 33 to 34 ps after their registers' mean, and the others from 10 ps after to 8 ps before it, against
  the plan's 40 to 60 ps ahead.
- The channel pin target used 137 ps for the channel's insertion from its pin, a figure from the channel's clock
  report, which counts the BUFx4 that its constraints put on the pin. From the pin itself the routed channel takes
  141.0 ps at a sharp edge and 149.6 ps at 40 ps (SS).

Fixes
-----

- Channel views: every arc from clk_core is taken at a 40 ps edge, the edge of the channel's own constraints, and
  clk_core carries 40 ps as its max_transition, so the top is held to it::

      timing_views: setup raised at 348 of 348 inputs, by up to 95.1 ps (sq_valid)
      timing_views: hold raised at 347 of 348 inputs, by up to 13.9 ps (rsp_data[50])
      timing_views: max_transition 100 ps on 348 inputs
      timing_views: max_transition 40 ps on the clock pins clk_core

  The phy_clk arc at 2.88 fF went from 178.9 to 190.0 ps at SS.
- The top's feeds end at a BUFx16f above each channel pin, so the trunk drives buffers and routes on clock layers.
  The channel pin target uses 145 ps of channel insertion, and the feeds are balanced without derates, as the clock
  report and the insertion limit take them.
- The floorplan turns both SRAMs of each pair upside down (R180 and MX), which brings the clock pins to the gap's south
  end, a few um above the feed's end buffer.
- The PHY transmit outputs are repaired to 25 ps of hold at FF, in the channel and again at the top behind the port
  buffers. The hold stages free the PHY port buffers for the repair alone: the resizer otherwise gave up the whole
  repair (RSZ-3009) on a transmit net whose only load was one of them.
- The routed-database ECO first takes one cell of each failing hold path to its slower twin, to 2 ps, and keeps the
  wires when nothing is left; its 80 ps setup margin into the channels is gone.
- Every top stage now reruns when a channel view changes.

Channel
-------

The channel was rebuilt from synthesis (17 minutes at 4 threads). Its hold stage inserted 825 buffers, the transmit
outputs' among them, and reached 25 ps on them in the stage's estimate. On the routed channel they came to +7.9 ps at
SS and +11.8 ps at FF (run 11: +2.6 and +9.0). The tree's estimate reads the quarter-rate tree slower than the
extraction does, which takes about 13 ps from this path. Sign-off: SIGNOFF PASS, 28 checks, setup +18.1 ps, hold
+4.8 ps, 2,244 um2.

Top
---

Placement ended at -0.1 ps (5 endpoints), 81,535 cells and 10,754 um2, with the SRAMs turned (a trial placement with
the old channel views ended at -2.0 ps). The tree stage, estimated wires, SS:

========================= ============ ============ ============ =============
Feed                      Fed (ps)     Pins (ps)    Target (ps)  Pins - target
========================= ============ ============ ============ =============
u_channel0, u_channel3    187.5, 186.5 same         162.2        +25.3, +24.3
u_channel1, u_channel2    176.7, 175.7 same         162.2        +14.5, +13.5
bank pairs 0 and 7        222.8, 214.0 251.6, 266.2 257.5, 258.4 -5.9, +7.8
bank pairs 1 and 6        215.4, 212.9 244.8, 266.3 255.1, 257.3 -10.3, +9.0
bank pairs 2 and 5        203.1, 203.3 257.0, 257.4 254.3, 255.1 +2.7, +2.3
bank pairs 3 and 4        185.0, 184.9 262.3, 262.3 256.1, 255.4 +6.2, +6.9
========================= ============ ============ ============ =============

Every SRAM pair now arrives early enough to be delayed to its target (one to three BUFx4). The channels stay 14 to
25 ps late. The hold-back loop added no stage to the register tree: by its own reading the latest register stood
within one stage (15 ps) of the 340 ps that it allows, while the balance report gives 323.2 ps as the latest and
307.2 ps as the mean.

The hold stage at FF inserted 1,324 buffers for 1,311 endpoints, the 1,028 transmit outputs at 25 ps among them.
Global routing had no overflow (24.4% of the resources, 829,251 um), setup +2.9 ps, hold +16.8 ps, and 21 pins of one
net over the slew limit at 368 ps. Detailed routing ended with no violation (42,513 after its first pass, 83 minutes
on 8 threads).

On the extracted wires at FF, hold missed at two registers of the local port by 0.3 and 0.1 ps. The transmit outputs
held by +25.2 ps and the SRAM inputs by +0.1 ps at worst. The ECO took 8 cells to a slower twin and kept the wires::

    eco_repair: round 1 took 8 cells to a slower twin, worst hold 1.0 ps
    eco_repair: no hold miss at FF (worst 1.0 ps) after 8 threshold swaps, the wires are kept

The swap stage then took 3 drivers to a faster twin for slew, which left 143 pins over the limit, and 1,408 cells to
SLVT for setup (+10.7 ps; 4,164 cells on SLVT).

Sign-off
--------

Whole sign-off runs with --record on these outputs (flow of 377a564):

- vmb_channel: SIGNOFF PASS, 28 checks (setup +18.1 ps, hold +4.8 ps, 2,244 um2, 4.8 mW).
- vmb_top: not signed off. Grid, IR drop and routing now pass, so their rows are gone from signoff/pending: the PHY
  buffers' supply pins are on the grid, and the empty row between the band and the channels took away the four rail
  shorts. Size, placement, structure, equivalence, crossings, LVS, DRC, gatesim, bench, coverage and mutants pass,
  and setup passes in every mode and corner (+10.7 ps; 11,165 um2, 171.3 mW). The misses::

      fail slew/func/SS: 143 pins over; worst u_signature/_10987_/B 0.4149 ns (at most 0.32)
      fail slew/func/FF: 175 pins over; worst u_response_crossbar/_2740_/A2 0.4451 ns (at most 0.32)
      fail hold/func/FF: -0.001107 ns (at least 0), g_bank[6].u_bank_pair/_3293_/QN to
        g_bank[6].u_bank_pair/u_next/u_ram/wd_in[46]; 1 of 26025 endpoints miss

  The same hold miss appears in shift mode. The routed-database ECO had left that input above 0 at FF on its own
  extraction, and the swap stage after it then took 1,408 cells to SLVT for setup without reading hold at FF.

Own scripts
-----------

The own scripts on the sign-off outputs. They were run one target at a time, because after the flow changes of
bae4978 `make own-signoff` would start the top's flow again through its utilization and scan-chain prerequisites;
the top's utilization was read by hand on its floorplan database with the same script.

=============================== ======= =====================================================================
Script                          Result  Lines
=============================== ======= =====================================================================
reset-sim, RTL and final        pass    every control output known after reset
scan-sim vmb_channel, vmb_top   pass    4 chains, 2,710 flops; 24 chains, 22,567 scan flops, each on one
clock-report vmb_top SS, FF     pass    11,727 registers at 287.5 to 318.5 ps (SS), skew 31.0 ps
clock-report vmb_channel SS, FF pass    266,419 crossing pairs, worst -12.0 ps (SS), -11.4 ps (FF)
clock-report flat SS, FF        pass    1,074,060 crossing pairs, worst -39.4 ps (SS), 32.7 ps (FF), limit 100;
                                        core skew across the hierarchy 46.2 ps (SS), 28.7 ps (FF)
flat-timing func SS             pass    every path met; transmit hold +23.7 ps
flat-timing shift SS            pass    every path met
flat-timing func FF             FAIL    hold -1.1 ps at the one SRAM input; transmit hold +19.0 ps,
                                        clk_quarter registers +6.1 ps (run 11: -9.4 and -3.7)
flat-timing shift FF            FAIL    hold -1.1 ps at the same input (clk_scan)
utilization                     pass    channel 62.0%, top 55.8%
Vt share                        pass    SLVT 0.0% of 15,418 channel cells, 5.0% of 83,975 top cells
=============================== ======= =====================================================================

The clock report's new section gives the macro clock pins on the extracted wires. At SS every SRAM pair now leads
its bank's registers, by 26.3 to 58.4 ps (run 11: 3.7 to 45.2), and at FF by 15.0 to 36.9 ps (run 11: -34.0 to
+7.8). The channel pins arrive 8.5 to 27.9 ps after their target at SS, the outer two the latest.

ECO in the new stage order
--------------------------

The hold miss came from the order of the ECO stages, so the stages after routing were run again by hand on the same
routed database and extraction, in the order that the flow now has (bae4978): the swap stage first (3 drivers to a
faster twin for slew, 1,408 cells to SLVT, +10.7 ps), then the hold stage::

    eco_repair: round 1 took 11 cells to a slower twin, worst hold 0.7 ps
    eco_repair: no hold miss at FF (worst 0.7 ps) after 11 threshold swaps, the wires are kept

then the final stage and the GDS, copied over the cache's 8_final.odb and vmb_top.gds for sign-off. A whole sign-off
run with --record on them, with the rows for grid, IR, routing and slack removed from signoff/pending::

    SIGNOFF OPEN vmb_top (not signed off): 28 passed; open: electrical

Hold passes in every mode and corner (+0.7 ps at FF), setup at +10.7 ps, and the slew miss of the electrical item
is unchanged (143 pins at SS), the one row left in signoff/pending.

Flat timing on those outputs passes in both modes at SS and FF (setup +10.7 ps at SS, hold +0.7 ps at FF, the
transmit outputs +19.0 ps at FF and +23.7 ps at SS), so its row is gone too. The top's clock reports, read again on
these outputs, give the same figures as above. The flat clock reports and the crossing report were read on the first
sign-off outputs only, which differ from these in the data cells that the two ECO orders swapped and not in the clock
network.

Remaining miss and its cause
----------------------------

- Slew: four nets, each the output of a buffer that placement's repair put in front of 64 to 133 loads, carry 107 to
  181 um of wire. Their far loads see 415 ps at SS and 445 ps at FF from drivers whose own edge is 44 to 71 ps.
  Placement's estimate, with 20% margin, had them within the limit, and global routing's repair found them at 368 ps
  and did not split them. On the routed database repair_design found 4 of them and inserted nothing, since it reads
  its own estimate there (EST-0027), not the extraction. The flow now caps fanout at 32 in placement's and global
  routing's repair on the top, which splits all four; it has not yet run.
- The channels arrive 8.5 to 27.9 ps after their target at SS because the register tree's hold-back did not trigger.

Not run
-------

- `make signoff` from a clean checkout. The top's stages up to placement were built by make at the flow of 720a40a
  and, once a setting that only the hold stage reads had been added, their stamps were recomputed by hand, the outputs
  being the same. The ECO stages in their new order ran by hand, as above.
- The routed-database ECO's buffer path (no buffer was needed), and the fanout cap of bae4978.
- `make handoff` on these layouts.
