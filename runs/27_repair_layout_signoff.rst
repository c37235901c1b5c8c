Layout of the repaired RTL to sign-off: slew at SS met, rtl check failed
========================================================================

This record takes the top of run record 26 (RTL of 5339820, mends 1 to 5) through the functional hold ECO, the
shift-mode hold ECO, GDS, sign-off at both levels, the own scripts and the hand-off views, with the flow of 06895f6.
It ran as one ``make signoff`` in the cache of run record 26 on 15 cores, at 12 threads for the top's stages. Every
stage whose inputs' content was unchanged was kept by its content stamp: the channel's whole back end (whose ECO stage
ran again on 06895f6's ECO scripts and wrote the same database byte for byte, so nothing after it ran), and the top
from synthesis to the swap stage (7_2_eco), made in run record 26 at 51f6f97 and 6b03eb3 from inputs of the same
content. So it is not the run from a clean checkout with an empty cache that would close the repairs.

The functional hold ECO
-----------------------

The stage read the swap stage's list of 17 drivers near the slew limit at SS and kept them from slower twins; one
cell went to a slower twin (worst hold -0.9 ps before repair), 86 hold buffers went in, and four nets over the swap
stage's 300 ps at SS got a repeater each (BUFx6f of SLVT): those of u_request_crossbar/place30784 (the net of
_6889_/A2) and place30921 and of u_response_crossbar/place34772 and place34703. Port lf_rsp_data[42] (301.0 ps) takes
no repeater. 90 new cells; 90 nets routed again, 94,425 kept their wires.

Routing, in sessions of its own:

============ ============================================================================= ================
Attempt      What came back                                                                Routing
============ ============================================================================= ================
1            DRT-1231 at u_local_queue/g_payload[1].u_payload/_201_/SE; its scan_en net      -
             loses its wires
2            1 violation after 16 steps: Lef58CutSpacingTable on V3 of                        1,031 s
             u_response_crossbar/net34702 at (214.596, 115.848)-(214.614, 115.872)
3            with the violation's net, the 169 nets of the cells within 2 um and an          962 s
             obstruction on V3 of the marker's size: 6, 1, 1, 1 and 0 violations
============ ============================================================================= ================

The marker is the 24 nm gap between two V3 cuts of one M3 track, where the layer's spacing is 34 nm. No power via
lies within 0.5 um of it (read on the saved routing input of attempt 3): the nearest supply shapes are the M5 straps
at x = 214.62 (VSS) and 214.81 um (VDD) and an M6 strap below. The cells within 2 um take in bank pair 5's current
SRAM, whose bottom edge is 0.36 um above the marker, so most of the 169 nets were that SRAM's read and write data.
The obstruction was removed before the checks and before the database was written. After routing: 0 violations, 0
unrouted nets, 0 antenna violations, hold at FF +5.0 ps in the stage's own report (parasitics before the repair).
The stage took 49 minutes.

The shift-mode hold ECO found no hold miss at FF (worst +2.1 ps) and kept every wire.

Sign-off
--------

Channel, ``signoff run signoff/vmb_channel.toml --record -j 3``::

    SIGNOFF PASS vmb_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its figures in runs/signoff.csv did not change: setup +28.9 ps, hold +4.2 ps, 3.12 mW.

Top, ``signoff run signoff/vmb_top.toml --record`` (25 minutes)::

    SIGNOFF FAIL vmb_top (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, faults, record

- electrical: slew at SS, TT and FF in both modes, 0 pins over (the worst, u_channel2/rsp_data[10], 88.1 ps at SS
  against that pin's 100); capacitance 0 pins over.
- slack: setup +7.7 ps at SS (func), hold +2.1 ps (shift, FF), +5.0 ps (func, FF); shift-mode hold at SS +15.2 ps
  with the PHY inputs at 0 ps of external hold.
- goals: 149.15 mW against 158, own logic 29.0 mW against 34, die 52,852 um2. Cells 76,535 buffers and ties aside
  (70,000 planned, at most 105,000). IR drop 0.52% (VDD), 0.50% (VSS). Clock slew at TT 54.3 ps against 60.
- coverage: lines 100%, branches 99.66%; mutants 28 of 30 (93.3%), control 19 of 20.
- rtl failed::

      FAIL  rtl          5 of 6 items passed, 1519 s
              fail registers: 1 of 13683 registers' next states differ from the RTL: lf_req_ready
              note: 14 registers of the final netlist have no partner: u_local_queue._12606_, u_local_queue._12607_, ...
              note: all points that are not proved: .../rtl/points.txt

  points.txt lists lf_req_ready as differing and 64 registers of the four channel request queues (16 each) as
  undecided. ``signoff run signoff/vmb_top.toml --only rtl`` in a folder of its own gave the same items and the same
  points.txt. In the same run, equiv (the final netlist against files.synth) passed 6 of 6, and gatesim (the locked
  bench on the final netlist) passed 18 of 18.

What was read of the rtl failure, and what was not: the 14 registers without a partner are the local queue's
last_long bits (DEPTH 14), which in the synthesized netlist drive only their own next state and the slot_last_long
output, and vmb_top leaves the local queue's slot_last_long unconnected. lf_req_ready's next state in the RTL is
formed from take_enable (the replay control's local_open), the local port's taken count, t0_valid, its own value and
the local queue's issued count (the sum of its two issue_valid registers). Why the check finds a difference there
was not found. In the synthesized netlists of both levels no flip-flop keeps a name of the RTL: every one is an
instance such as u_local_port/_1907_ driving a net such as _0077_ (QN), so sign-off pairs the registers by function
alone; the channel's 2,865 flip-flops are named the same way, and its rtl check passes. In the flattened netlist the
next state of lf_req_ready (u_local_port/_1907_) is formed from 53 flip-flops (six of the local port's, two of the local
queue's, 40 of the replay control's, one of each channel-port register's and the core reset synchronizer's) and the
port cyc_advance; the RTL's cone reaches the replay control through local_open. The two cones were not compared
register by register, and whether a register of the cone is paired with the wrong twin was not read. The flattened
netlist was written by yosys from build/flow/vmb_top/1_synth.v, and the cone traced by a throw-away script that is not
in the tree. The synthesis script and the RTL are those of 0de2472, on which the
clean ``make signoff`` that the slew miss came from reported no rtl failure. No stand-in check was written.

The rtl failure's cause
-----------------------

The check was then run alone, ``signoff run ... --only rtl`` in folders of their own, on the synthesized top read into
a database without placement (OpenROAD: the kit's LEFs, the SRAM's and the channel's, read_verilog, link_design), from
scratch worktrees whose configuration named those files:

=============================================================== ======= ============================================
Netlist                                                         Time    Result
=============================================================== ======= ============================================
build/flow/vmb_top/1_synth.v of this layout (no RTL names)      348 s   FAIL, 1 of 13,627 registers: lf_req_ready
the same RTL, splitnets and rename -wire t:*DFF* before         92 s    PASS, 6 of 6 items
dfflibmap (names such as committed_stamp[0]$_SDFF_PN0_)
the same with -suffix _reg (committed_stamp[0]_reg)             111 s   PASS, 6 of 6 items
the channel's synthesized netlist with -suffix _reg             17 s    PASS, 5 of 5 items
the top with splitnets -format __ as well                       128 s   PASS, 6 of 6 items
(committed_stamp_0__reg; flip-flops that drive a module's port
keep the port's bit, q[0]_reg)
the same with every bracket of a flip-flop's name replaced by _   401 s   FAIL, 1 of 13,473 registers:
(q_0__reg)                                                              u_local_port.lf_req_ready
=============================================================== ======= ============================================

So the failure comes from the synthesized netlist's names, not from the layout: with no register named as in the RTL,
the check pairs registers by function and found a difference that it does not find once they are paired by name.
Synthesis now names each flip-flop after its register bit with the suffix _reg (29b7fb9), the bits of internal wires
between underscores (428e5f7): with 29b7fb9's names the channel's tree stage stopped at cts.tcl line 130, a cell looked
up by name not found. Flip-flops that drive a module's port keep the bracketed bit, 2,251 of the channel's 2,865 and
11,021 of the top's 13,539, since with those replaced too the check failed again. The top's cell area at synthesis
moved from 21,363.2 to 21,348.3 um2 (Yosys's report, SRAMs included), so both levels must be laid out again.

With 428e5f7's synthesis, in a new cache (build linked to a new folder):

- The channel's back end ran in 17.5 minutes, and ``signoff run signoff/vmb_channel.toml -j 3`` (without --record, so
  that runs/signoff.csv stays this record's) passed every check but record, which compares the figures with
  runs/signoff.csv: cell area 2,065.0 um2 against 2,118.3 and wire 62,820 um against 65,127. Its figures: setup
  +42.8 ps, hold +3.1 ps, 3.11 mW, rtl 5 of 5.
- The top: placement -3.6 ps (5 failing endpoints), the tree stage +7.2 ps, global route -6.3 ps with hold +15.4 ps
  and no overflow (each from the stage's own report at SS, 12 threads). Its tree stage and every other stage up to
  global route ran with the new names. Detailed routing and what follows were not started.

Own scripts and hand-off
------------------------

``make -k -j4 own-signoff`` on these outputs: reset simulations, scan flush (4 chains in the channel, 24 at the top),
clock reports, flat timing in both modes at SS and FF, Vt share and the failing cases pass. One check fails:

    utilization vmb_top: 61.6% against 55.0% to 57.0%: FAIL

The top's own cells are 11,558.4 um2 on the floorplan (85,153 cells) beside 11,235.8 um2 of SRAM, in 51,795.9 um2 of
core less 14,795.6 um2 of channel band, against 56% in the requirements. Run record 21's RTL gave 56.4% in the same
outline. The outline is the one fixed at RTL freeze. The channel reads 61.7% against 62%.

Flat timing: func setup +7.7 ps (SS), func hold +4.2 ps (FF), shift hold +0.7 ps (FF) and +15.7 ps (SS). Clock report
at SS: the top's core 288.9 to 324.3 ps, skew 35.3 ps; across the hierarchy skew 38.9 ps (SS) and 35.7 ps (FF);
channel core at most 295.7 ps and divided clocks at most 317.5 ps (flat, SS). The bank pairs' SRAMs lead their
registers by 28.4 to 53.1 ps at SS (four pairs under the plan's 40) and 30.2 to 48.3 ps at FF (five under 40).
SLVT 9.5% of the top's 91,068 cells.

``make handoff`` wrote both levels' views; the crossing-register figures are in runs/crossing_registers.rst.
