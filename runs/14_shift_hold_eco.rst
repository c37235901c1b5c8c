Both levels from a clean checkout: hold ECO in shift mode
========================================================

Run 13 left one miss at the top: hold in shift mode at FF, -2.8 ps at three lf_req_data inputs into u_local_port's
scan flops. This run adds a shift-mode pass to the routed-database hold ECO and makes both ECO stages read the
reference pin of the port budgets as sign-off does. RTL f807f8c, flow of 544c9d0; the channel runs at 4 threads and
the top at 8.

Cause
-----

Two faults made the miss.

- The hold ECO (7_3_repair) read the functional constraints only. The shift stage of the tree (6_cts) repairs shift
  hold at FF on placement's estimate to 8 ps, and the routed wires then took 11 ps off this path, most of it at the
  port (10.7 ps on the estimate, 6.3 ps extracted).
- The constraints put the lf_ ports' budgets at a register whose clock arrives at the tree's mean (at_mean_arrival),
  found as the constraints are read. Both ECO stages read the constraints before the extracted wires, so the mean was
  taken without wire delays and named a register 3.5 ps later than sign-off's. On run 13's final layout with
  sign-off's FF parasitics, OpenROAD read the path as::

      constraints first:  clock network delay (propagated) 189.9   slack   0.7 (MET)
      parasitics first:   clock network delay (propagated) 186.4   slack  -2.8 (VIOLATED)

  and sign-off read -2.784 ps, the second figure to the femtosecond.

Fix
---

- eco.tcl and eco_repair.tcl read the extracted wires first, then the constraints.
- A stage 7_4_shift runs eco_repair.tcl again in shift mode (FLOW_MODE=shift) at FF, on the functional stage's layout
  extracted again (7_3_repair_rc.spef). It reads the shift constraints and frees scan_mode, as the shift stage of the
  tree does. Its threshold swaps are held to each cell's functional setup slack at SS, which the setup stage now writes
  (7_2_eco_setup.tsv), since the session's own setup is taken at the scan clock's 5 ns. New buffers whose loads had
  under 50 ps of functional setup are named in the log.

On run 13's layout the shift pass's swaps took six cells to a slower twin and left -0.6 ps at u_local_port/_1885_/D,
whose path has one cell with a slower twin, so the stage goes on to hold buffers (10 on that layout, hold +5.0 ps in
the stage's estimate) and a whole detailed route.

The ECO's failing cases (``make flow-eco-cases``) had stopped reaching the router: the routed channel has no hold miss,
and the stage keeps the wires when nothing fails, so the supply-plate case passed the stage. The cases now read the
channel's functional constraints with 20 ps more hold uncertainty on clk_core (tests/cases/eco_route_hold.sdc), which
leaves -9.0 ps after the swaps and 11 hold buffers.

Both failing cases ran on run 13's routed channel and failed as they should::

    case eco_route_short: fails as expected: routing violations
    case eco_route_open: fails as expected: signal nets without wires

The supply-plate case stopped on 674 routing violations (Short 340, Metal Spacing 134, Lef58EolKeepOut 130 and
others) after a 35-minute detailed route. Its first try also showed that the recipe checked for a database left from
an earlier run, which each case now removes first.

The run
-------

`make signoff` on a clean checkout of 544c9d0 with an empty cache, started at 15:06:

======================== ========== =================================================================================
Stage                    Ended      Result
======================== ========== =================================================================================
channel, to its views    15:28      byte for byte as runs 12 and 13
top placement            15:44      byte for byte as run 13, as are the tree, hold, global-route and routed databases
top tree, hold stages    16:00
top global route         16:09
top detailed route       17:18      0 violations
ECO, setup swaps (SS)    17:20      2,166 cells to SLVT, setup +9.4 ps, as in run 13; functional setup slack of
                                    84,021 cells written
ECO, hold, func (FF)     18:41      -5.6 ps on the extraction; swaps took it to -1.9 ps, then 62 new cells, 5,190 nets
                                    routed again, 0 routing violations, 0 unrouted nets
ECO, hold, shift (FF)    20:00      -2.8 ps on the new extraction (as sign-off read run 13); six swaps took it to
                                    -0.6 ps, then 10 hold buffers (hold +5.0 ps in the stage's estimate), 5,149 nets
                                    routed again, 0 routing violations, 0 unrouted nets
final, GDS, views        20:10
channel sign-off         20:25      SIGNOFF PASS
top sign-off             20:48      SIGNOFF PASS
======================== ========== =================================================================================

Two of the shift stage's buffers feed flops whose worst functional setup slack at SS was 33.7 and 38.1 ps (the log
names them). Both buffers drive the flops' scan inputs, which the functional constraints do not time, so the worst
slack is that of another pin.

Sign-off
--------

Whole runs with --record (runs/signoff.csv)::

    SIGNOFF PASS vmb_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vmb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============================ ============ ============
Top slack (ps)               Run 13       Run 14
============================ ============ ============
setup, func, SS              +4.8         +8.6
hold, func, FF               +0.8         +4.3
hold, shift, FF              -2.8         +3.0
hold, shift, SS              -            +15.9
============================ ============ ============

The worst shift hold at FF is now lf_req_data[74] to u_local_port/_1823_/D. Setup at SS ends at
g_bank[7].u_bank_pair/_3210_/D, from u_replay_control. Static IR drop is 0.50% on VSS and 0.49% on VDD (at most 2% at
the top), 0 DRC violations, LVS and equivalence pass. The channel is byte for byte run 13's, with setup +18.1 ps and
hold +4.8 ps; `signoff run --release` on it gave SIGNOFF PASS, 28 passed.

`signoff run --release` on run 14's outputs, with its own output folders::

    SIGNOFF PASS vmb_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vmb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own scripts
-----------

`make own-signoff`, run by `make signoff` after both sign-off runs, which ended at 21:36 (389.6 minutes in all)::

    RESET SIM PASS (RTL and final netlists); scan_sim vmb_channel and vmb_top: every chain shifts its pattern: PASS
    clock_report vmb_top SS: insertion 286.9 to 323.4 ps, skew 36.5 ps: PASS (FF: 173.4 to 203.6 ps, 30.2 ps)
    clock_report flat SS: 1074060 crossing pairs, worst crossing difference 46.8 ps: PASS (FF: 36.2 ps)
    flat_timing func SS, shift SS, func FF, shift FF: every path met: PASS
    utilization vmb_top: 55.8% against at most 57.0%: PASS; vmb_channel: 62.0% against at most 63.0%: PASS
    SLVT share of 85216 cells: 6.5% against at most 25%: PASS (channel 0.0%)

Flat timing reads func setup +8.6 ps at SS, func hold +4.3 ps and shift hold +3.5 ps at FF. The core skew across the
hierarchy is 48.1 ps at SS and 30.2 ps at FF. SRAM leads at SS are 30.9 to 54.1 ps (pairs 6 and 7 under 40 ps), at FF
17.5 to 42.9 ps (six pairs under 40 ps); the channel pins arrive 13.2 to 30.4 ps after their target at SS and 8.5 to
24.3 ps at FF. These stay open, as in run 13, and no sign-off check covers them.

Hand-off
--------

`make handoff` on the same checkout once `make signoff` had ended (21:32 to 22:02) wrote 17 files for vmb_channel
and 16 for vmb_top under build/handoff, each listed in its manifest.tsv with its stage and commit, the sign-off
parasitics marked "sign-off run PASS" and the crossing-register report "result PASS"::

    crossing_summary: 2,148,120 pairs at SS and FF, every one within 100 ps: PASS

runs/crossing_registers.rst is that report's per-instance summary. The checkout reads 544c9d0-dirty in the manifests
and the summary because the run itself rewrote runs/signoff.csv and runs/vmb_top.png.
