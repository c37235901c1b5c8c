Top: PHY buffer band, slew at placement, macro feeds
====================================================

Run 09 left the top with three kinds of miss at sign-off and flat timing with two, and run 10's ECO on the routed
database left 1,510 routing violations. This run moves each fix to the stage where its miss arises. Both levels were
rebuilt from a clean cache, the channel at 4 threads and the top at 8, RTL f807f8c, with the new locked limits (the
top's size check passes at 69,564 of 105,000 logic cells).

PHY port buffers
----------------

Run 09's electrical item failed at all 2,060 PHY ports, because each channel abutted the die edge and its pin and the
top's port were one point. The floorplan now lays eight rows (2.16 um) between the south core edge and the channels,
and places one BUFx4 for each PHY port under the channel pin that it serves, the lane's buffers dealt to the rows in
pin order. The rows under the channels are laid again after the cut around the macros, and a soft blockage keeps
global placement's other cells out of them::

    floorplan: cells 9980.4 um2, SRAMs 11235.8 um2, core 329.616 x 164.700 um, utilization 55.9% beside the channel band
    floorplan: 2060 PHY port buffers in 8 rows under the channels
    PASS  keepouts     channels at 2.160 um above the core's south edge, the band of 8 rows being 2.160 um
    PASS  keepouts     2060 of 2060 PHY ports drive or are driven by one buffer alone

A first floorplan kept the 2 um channel halo with hard blockages over rows that held taps, and the detailed placer
then rejected 111 taps and endcaps under them (DPL-0004). The rows are now cut with the halo instead.

The PHY budgets with the buffers in, after the tree, estimated wires, func mode, every lane alike:

======================= ============ ============
Check                   SS (ps)      FF (ps)
======================= ============ ============
Receive setup           +1,721.3     +1,879.8
Receive hold            +149.5       +53.8
Transmit setup          +1,851.5     +1,934.4
Transmit hold, per lane +19.7        +16.8
======================= ============ ============

Slew and capacitance
--------------------

- Tie cells. Synthesis left one TIELO for each constant, and run 09's served 20 loads across 256 um. The floorplan
  now gives each load its own (``RSZ-0042 Inserted 82 tie TIELOx1_ASAP7_75t_L instances``), and global placement
  puts each beside its load.
- scan_mode. Case analysis holds it in both modes, so repair_design skipped its net from the north edge to the clock
  mux and the four channels (0.40 ns at sign-off). Placement now lifts the case for that repair alone.
- High-fanout nets. The nets with the most loads after placement are the request and response queues' entry enables,
  the crossbars' selects and, in the signature unit, the clear and write enable of both signatures (one NAND2 with 512
  loads) and the hash inputs (64 to 194 loads). Synthesis maps logic without regard to fanout and leaves every such net
  to placement's repair, which builds buffer trees to the Liberty limits with no margin, and run 09's routed wires
  then missed slew by up to 20 ps in bank pair 1 and the signature unit. Placement now repairs the top with 20% slew
  and capacitance margin. No register copy was needed.
- scan_en's fanout tree is built on the database: 783 buffers in seconds, where insert_buffer took 34 minutes.

Placement ended with no slew, capacitance or fanout violation and WNS -1.2 ps (6 endpoints), 81,704 cells and
10,760 um2.

Macro feeds
-----------

In run 09 each macro feed was a line of BUFx16f from the mux, and a line can only be delayed: the channel pins came at
193 to 228 ps against 153, and the outer SRAM pairs up to 66 ps late. The feeds are now trunks that branch at a buffer
beside the clock mux, with the register tree: one BUFx24 at the middle of the channel pins, and one along the SRAM row
with a BUFx16f at the foot of each pair's gap. Each end is then delayed to its target.

The structures tried, at the tree stage with estimated wires, SS (ps). The first three ran on a trial placement
that read the placed channel's views, the rest on this run's placement:

=========================================================== =============== ============= =============== ===============
Feeds                                                       Registers mean  Latest        Channel pins    SRAM pairs, fed
=========================================================== =============== ============= =============== ===============
run 09: lines of BUFx16f from two buffers beside the mux    290.5           321.4         193-228 (153)   up to 66 late
balanced trees of BUFx16f, mux at the pins, BUFx24 source   331.2           344.3         225 (194)       323-324 (277-283)
trunks, driven by the mux alone                             354.2           367.4         213-239 (217)   295-330 (273-306)
trunks, BUFx16f source left where the tree builder put it   326.8           340.0         183-209 (190)   263-300 (273-279)
trunks, BUFx16f source beside the mux (kept)                306.6           317.7         162-187 (170)   231-268 (255-261)
two channel trunks, BUFx24 source                           332.2           343.3         191-195 (195)   239-276 (280-286)
channel trunks on a source of their own                     320.1           331.2         211-214 (183)   228-265 (268-274)
=========================================================== =============== ============= =============== ===============

Targets in parentheses. The mux cell (AO21x2) is weak: loaded with the tree's root and the trunks it took 100 ps with a
139 ps edge, and every wire on the register tree's source slows every register. The latest register bounds the
rest, since insertion at the top's flops is held to 350 ps on the late arrival (about 5% above these mid-point
figures), so the register tree could not be held back to meet the far feeds. With the kept structure, after one delay
stage at pairs 3 and 4:

========================= ============ ============ ============ ============= ================
Feed                      Fed (ps)     Pins (ps)    Target (ps)  Pins - target Lead on its bank
========================= ============ ============ ============ ============= ================
u_channel0 and u_channel3 187.1, 185.2 same         169.6        +17.5, +15.6  -
u_channel1 and u_channel2 164.0, 162.0 same         169.6        -5.6, -7.6    -
bank pairs 0 and 7        267.9, 265.0 same         256.9, 256.2 +11.0, +8.8   39.0, 41.2
bank pairs 1 and 6        263.6, 260.8 same         260.7, 255.1 +2.9, +5.7    47.1, 44.3
bank pairs 2 and 5        252.3, 249.3 same         256.2, 254.6 -3.9, -5.3    53.9, 55.3
bank pairs 3 and 4        233.0, 231.0 262.6, 260.4 257.4, 257.1 +5.2, +3.3    44.8, 46.7
========================= ============ ============ ============ ============= ================

The outer two channels arrive 16 to 18 ps after their target, so their registers run that much after the top's mean,
and bank pair 0 leads its registers by 39 ps, 1 ps short of the 40 to 60 ps. Against run 09 the channels' lateness
fell from 40 to 75 ps to at most 18, and the outer SRAM pairs went from 15 ps behind their registers to 39 ps ahead.

Channel views
-------------

Flat timing of run 09 missed setup at SS by 6.2 ps into channel 1, on a path that the top's own timing read at
+66.1 ps. write_timing_model leaves out clock uncertainty and derates, and takes each setup value from a sharp edge.
The views stage now characterizes setup at a 100 ps input transition, raises each arc by the slack that the channel's
own timing with its divided clocks and derates loses against the model, and gives every input a max_transition of
100 ps (the specification's timing section derives the figure). On this run's channel::

    timing_views: setup raised at 348 of 348 inputs, by up to 94.7 ps (sq_valid)
    timing_views: hold raised at 347 of 348 inputs, by up to 13.3 ps (rsp_data[50])
    timing_views: max_transition 100 ps on 348 inputs

Routing, ECO and sign-off
-------------------------

Global routing had no overflow (24.5% of the resources, 830,951 um) and left setup at +0.8 ps with no slew,
capacitance or fanout violation. Detailed routing ended with no violation (43,196 after its first pass, 75 minutes on
8 threads). On its extracted wires the top read setup -22.5 ps at SS (145 endpoints, the local response queue) and
hold -29.9 ps at FF at the SRAM inputs of bank pairs 6 and 7, with 10 pins of the local queue up to 6.5 ps over the
slew limit. For time, this run went from the router straight to the swap stage, by hand rather than through make, so
the hold stage of the routed-database ECO did not run: it routes every net again from the guides, a whole detailed
route, and that and a sign-off run would not both have fitted. The swap stage took one driver to a faster twin, which
cleared every slew miss, and 2,095 cells to SLVT for setup (+10.6 ps; SLVT 6.3% of 83,990 cells). Its 80 ps setup
margin into the channels, set for run 09's views, still applied.

Whole sign-off runs with --record, from a clean worktree of 91885f9 (flow of that commit, the ECO as above):

- vmb_channel: SIGNOFF PASS, 27 checks (setup +16.4 ps, hold +2.6 ps, as in run 09, since its layout came out the
  same).
- vmb_top: not signed off. Electrical passes: every PHY port has its buffer and no pin misses slew or capacitance, so
  that row is gone from signoff/pending. Setup passes in every mode and corner
  (+7.7 ps worst; cell area 11,164 um2, 171.4 mW). The misses:

  - slack: hold at FF -29.9 ps at 233 SRAM inputs, in func and shift, the stage that repairs them not having run.
  - grid and ir: the PHY buffers' 4,120 supply pins were on no net. global_connect passes over cells that are not to
    be touched. The power-grid stage now frees them for it (flow/pdn_top.tcl, tried on this floorplan: no pin left
    open); the run with it is still to come.
  - routing: 4 shorts, the VSS rail on M2 of the band's top row against each channel's obstruction at the channel's
    south edge. The band's rows abut the channels, and the rail's edge meets the obstruction there.

Own scripts
-----------

``make own-signoff crossing-report -k -j 4`` on those sign-off outputs (flow of beed3ce):

=============================== ======= =====================================================================
Script                          Result  Lines
=============================== ======= =====================================================================
reset-sim, RTL and final        pass    every control output known after reset
scan-sim vmb_channel, vmb_top   pass    4 chains, 2,710 flops; 24 chains, every scan flop on one
clock-report vmb_top SS         pass    11,727 registers at 285.6 to 317.2 ps (mean 300.7), skew 31.6 ps
clock-report vmb_channel SS, FF pass    266,419 crossing pairs, worst -11.5 ps (SS), -10.5 ps (FF)
clock-report flat SS, FF        pass    1,074,060 crossing pairs, worst 35.0 ps (SS), -36.2 ps (FF), limit 100;
                                        core skew across the hierarchy 51.8 ps (SS) against 100
crossing-report                 pass    2,148,120 pairs at SS and FF, per instance in runs/crossing_registers.rst
flat-timing func SS             FAIL    setup met; hold -18.4 ps at 492 PHY transmit outputs (clk_quarter_fwd0 to 3)
flat-timing shift SS            pass    every path met
flat-timing func FF             FAIL    hold -29.9 ps at 233 SRAM inputs, -9.4 ps at PHY transmit outputs,
                                        -3.7 ps at 18 clk_quarter registers
flat-timing shift FF            FAIL    hold -29.9 ps at 251 endpoints of clk_scan (the SRAM inputs)
Vt share                        pass    SLVT 0.0% of 15,379 channel cells, 6.3% of 83,990 top cells
=============================== ======= =====================================================================

Against run 09 the worst crossing difference fell from 81.3 to 35.0 ps and the core skew across the hierarchy
from 83.4 to 51.8 ps, with the channels' feeds nearer their targets. The flat setup miss of run 09 into channel 1 is
gone: with the corrected input arcs the top's repair and swaps
closed those paths as flat timing sees them. Flat timing now shows what the views still hide on the outputs. The
transmit data leave the channel's clk_quarter registers and meet clk_quarter_fwd, the forwarded clock, at the port.
The view gives each output a clock-to-output arc from clk_core alone, and the top's own timing read the same transmit
hold at +19.7 ps. The output arcs need the same correction as the inputs, after which the top's hold repair sees them.

The registers' insertion on extracted wires (317.2 ps latest, late arrival) is 16 ps below what the tree stage
estimated for it, so the register tree could have been held back by about 20 ps to bring the far channels and SRAM
pairs to their targets. The tree stage judges the hold-back on its own estimate.

Not run
-------

- The hold stage of the routed-database ECO, on this top (its runs on the channel are in the ECO's history).

- `make signoff` from a clean checkout: this run's top did not come out of make end to end, as said above.
