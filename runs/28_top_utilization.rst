The top's own cell area brought to its starting utilization
============================================================

Run record 27's layout read 61.6% against the requirements' starting utilization of 56% at the top (the top's own
cells and SRAMs over its core less the channel band, scripts/utilization.py on the floorplan): 11,542.2 um2 of own
cells on the floorplan beside 11,235.8 um2 of SRAM, in 51,795.9 um2 of core less 14,795.6 um2 of band. The outline is
the one fixed at RTL freeze (52,852 um2 in the configuration), so the cells had to shrink. No RTL changed; the RTL is
that of 5339820.

Where the area was
------------------

Yosys's report of 428e5f7's synthesis (SRAMs aside, 10,340.8 um2): 13,539 DFFHQNx1 (3,948.0 um2, SDFHx1 after the
scan swap, 4,935.0 um2), 15,617 INVx1 (683.1 um2, mostly one beside each flip-flop whose QN meets a module port), and
logic mapped to the platform's cells, among which the platform bars every xp gate (`*xp*_ASAP7*`, "to ease
congestion" in the kit's platform settings). The xp gates are the kit's smallest: NAND2xp33 0.058 um2 against
NAND2x1 0.087, AOI21xp33 0.073 against AOI21x1 0.117. The top's global route had no overflow in run record 27.

Top synthesis alone, total area in Yosys's report with the SRAMs (11,007.5 um2 there), on 428e5f7's settings but the
one named:

==================================================================== ============
Mapping of the logic outside the late modules                        Total um2
==================================================================== ============
as at 428e5f7 (map for delay, then ABC's buffering and sizing)       21,348.3
without ABC's buffering and sizing                                   20,983.4
xp gates allowed, with ABC's buffering and sizing                    19,689.9
xp gates allowed in the late modules too, without buffering, sizing  19,437.8
==================================================================== ============

cae357c takes the last line: the top's logic, the late modules (stamp class, word selects) included, may map to xp
gates, and outside the late modules ABC maps for delay at the core period and leaves buffering and sizing to
placement. The channel's settings are unchanged and its netlist is byte-identical. Own cells 10,340.8 -> 8,430.3 um2
at synthesis; on the floorplan 9,634.0 um2 and **56.4%** (scripts/utilization.py passes, 55% to 57%).

The clean run of cae357c
------------------------

``make signoff`` from a clean checkout of cae357c with an empty cache (15 cores, the top at 12 threads, started
21:29 UTC, .ci/run of the same commit beside it for its first 25 minutes):

- vmb_channel: the back end wrote the same netlist, LEF, Liberty and GDS, byte for byte, as 428e5f7's channel, and
  ``signoff run signoff/vmb_channel.toml --record -j 3``::

      SIGNOFF PASS vmb_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

  setup +42.8 ps, hold +3.1 ps, 3.11 mW, cell area 2,065.0 um2, wire 62,820 um (runs/signoff.csv's channel rows).
- vmb_top: placement -58.0 ps, then the tree stage::

      clock               period_ps     wns_ps     tns_ps  wns_pct  failing
      clk_core                888.9      -76.6    -1723.1     -8.6       67

  The worst path, u_local_port/t1_addr[0]_reg to u_local_queue/request_long[2]_reg, ends in eight RVT xp gates of
  40 to 58 ps each (NAND2xp33, NOR2xp33, NAND3xp33, NOR3xp33, AOI21xp33). Placement's repair had resized 2,737
  cells (768 up, 1,969 to another Vt) and stopped with violations (RSZ-0062): the later stages still barred every xp
  gate, so repair could not take one to its SLVT twin or to another xp size. The run was stopped by hand during
  global routing, with the cause known and 67 endpoints failing by up to 76.6 ps.

The mend
--------

ad5c6a7 lets every stage after synthesis use the xp gates too; the hold buffers (HB) stay barred, so hold repair and
the tree choose as before. On cae357c's synthesis, in a cache holding the clean run's channel (the same bytes), two
runs side by side:

============================================================= ========== ========== =============================
Run                                                           placement  tree stage  placed cells, area, SLVT
============================================================= ========== ========== =============================
xp gates free after synthesis (ad5c6a7)                       -1.0 ps    +9.5 ps    90,510, 10,621.0 um2, 2.3%
that, with ABC's buffering and sizing in the local port,      -1.9 ps    -10.4 ps   91,434, 10,710.4 um2, 2.9%
request queues, replay control, crossbar and port registers                           (56.6% on the floorplan)
============================================================= ========== ========== =============================

The first is taken. Against 428e5f7's top (placement -3.6 ps, tree +7.2 ps, run record 27) it is 1.9 ps better at
the tree stage with 16% less own cell area on the floorplan.

Global routing of ad5c6a7's top
-------------------------------

The same run went on through the hold stage (1,142 hold buffers, hold +7.8 ps; 1,218 and +8.0 ps on 428e5f7's top)
to the global route, which stopped::

    Total          4538227       1430105           31.51%            17 /  8 / 992
    [ERROR GRT-0116] Global routing finished with congestion.

All 992 overflows lie in x 0 to 100 um, y 0 to 20 um (the congestion report's boxes): the corner southwest of
channel 0 (placed at x 38.4 um, y 3.51 um) and the band under its west half, where the channel takes M1 to M6. Their
nets are channel 0's PHY receive data and the hold buffers on them. In x < 50 um, y < 20 um the clock-tree database
holds 255 hold buffers beside the 99 PHY port buffers, against 47 on 428e5f7's top; under the other channels the band
gained cells too (the top's cells at y < 20 um: 3,158 on 428e5f7's top, 3,982 here).
The channels' clock pins arrive about 10 ps later at FF on this tree (ch0_phy_tx_data[10] in the hold stage's report:
clock path 256.1 ps against 246.3), which the PHY receive inputs, at 0 ps of external hold, must meet with more
delay in front of the channel. 
The clock mux
-------------

The later clock came from the clock mux. cae357c mapped it, like the rest of the top, with xp gates allowed, and its
output cell became OAI21xp33 (AO21x1 at 428e5f7). The tree stage takes that cell to its x2 SLVT twin by name
(x1 to x2), which an xp gate does not match, so the weak gate drove the source buffer. At the tree stage (SS) the
channels' clock feeds arrived at 184.3 ps against 152.1 on 428e5f7's top, and the top's registers at 310.2 ps mean
against 285.7.

6df1064 maps the clock mux first, with the platform's list (kept as platform_dont_use, since the level's own list
now frees the xp gates), and it maps again to INVx1, AND2x2 and AO21x1. Synthesis: 19,437.8 um2 with the SRAMs, the
channel's netlist byte-identical; floorplan 56.4%. The top run again from synthesis, in the same cache:

============================================ =====================================================================
Stage                                        Result
============================================ =====================================================================
placement                                    -6.8 ps (g_port[3].u_request_queue to g_bank[7].u_bank_pair), 90,818
                                             cells, 10,640.4 um2, SLVT 2.6%
tree stage                                   +7.9 ps, 0 failing; channel feeds at 139.3 to 149.9 ps against a
                                             target of 139.4, registers at 291.7 ps mean
hold stage                                   1,204 hold buffers, hold +7.6 ps; 9 of them in x < 50 um, y < 20 um
global route                                 0 overflow, 901,424 um of wire; setup +1.8 ps (u_replay_control to
                                             g_port[2].u_request_queue), hold +20.1 ps at SS after its repair
============================================ =====================================================================

428e5f7's top read -6.3 ps at the same stage. Detailed routing, the ECO stages and sign-off of 6df1064 have not run;
the run that closes the layout is one ``make signoff`` of it from a clean checkout with an empty cache.
