Top ECO repair on the routed database (routing violations left)
===============================================================

Run 09's top missed hold at FF at 20 SRAM inputs and slew at 65 pins, and flat timing found a setup miss into channel
1 that the top's own timing does not see. This run starts from run 09's routed top (7_route.odb and its extracted
7_route.spef, RTL f807f8c) with two ECO stages in place of the one swap stage, flow of the commit that adds this
record, 8 threads:

- 7_2_repair (flow/eco_repair.tcl, FF, extracted parasitics): every load beyond the first of a tie cell gets a tie cell
  of its own; hold is repaired to 5 ps at every endpoint; each net within 20% of the slew or capacitance limit gets a
  buffer tree by location (groups of at most 16 loads and 50 um across), with scan_mode freed from case analysis so
  that its net is judged; new cells are legalized with every other cell locked and a site free on each side; the
  wires of every net that changed are taken out, and global and detailed routing run again incrementally.
- 7_2_repair.spef, then 7_3_eco (flow/eco.tcl, SS): the SLVT swaps of run 09 on the repaired layout, extracted again,
  and paths into a channel swapped up to 80 ps of margin, since flat timing of run 09 read -6.2 ps on a path into
  channel 1 that the top's timing read at +66.1 ps.

Why the slew misses were where they were
----------------------------------------

Reading the violators of run 09's routed top at SS in an OpenROAD session on 7_2_eco.odb and its SPEF: the worst 15
pins (0.46 to 0.75 ns against 0.32) are loads of one TIELO cell, _530_, whose net runs 256 um across three port
request queues; scan_mode's net reads 0.40 ns at the clock mux; the rest (up to 0.34 ns) are loads of a BUFx10 with
102 loads in bank pair 1 and of nets in the signature unit. The pending row had put the whole miss on scan_mode's net.

What the repair stage did
-------------------------

From its log (build/, not committed)::

    worst slack min -15.9           (hold at FF on 7_route.spef, before the swaps of run 09)
    tns min -128.8
    eco_repair: 72 loads moved to tie cells of their own
    [INFO RSZ-0046] Found 108 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 122 hold buffers.            (final: +5.013 ps on these estimates)
    eco_repair: 19 nets buffered for slew or capacitance  (scan_mode's net: 12 buffers)
    eco_repair: 327 new cells, 0 removed
    eco_repair: 143 routed nets changed and lose their wires

The new cells' own wires are not yet extracted in these figures.

Detailed routing ended with violations
--------------------------------------

- First try: the router stopped 18 minutes in with ``[ERROR DRT-1231] Pin g_port\[1\].u_response_queue/_5593_/SI
  does not have access point``. The pin's net, _0567_, was not among the changed nets, and no new cell stood within
  1.5 um of the flop in its row or the rows beside it (read on the legalized database of a trial session).
- Second try, with a site of padding on each new cell: the same error on the same pin.
- Third try: the stage now takes the named pin's net's wires out and routes again (at most three times), as the
  router's log names the pins. The second pass ran to the limit of 40 iterations and ended at 19:54, 55 minutes
  after it began, with 1,510 violations in its report (reports/7_2_repair_drc.rpt, the same at every fifth
  iteration from the fifth on)::

      649 Short   544 Lef58EolKeepOut   155 Metal Spacing   83 Lef58SpacingEndOfLine   54 Lef58CutSpacingTable
      25 Cut Short

  The nets named most are the new buffer trees' (u_response_crossbar/eco_electrical_8_eco_1_2_net22738 in 42,
  eco_electrical_16 in 39, eco_electrical_0, the root of scan_mode's tree, in 38) and the supplies (VDD 54, VSS 47).
  The stage does not yet fail on a report with violations, so the stages after it ran.
- The log of 7_2_repair.odb was overwritten by that of 7_2_repair.spef, since a stage's log is named after its
  output without the extension; the route's own lines are lost, and the figures here come from its reports.

On the repaired layout, extracted again (7_2_repair.spef), 7_3_eco read setup at SS -21.3 ps over 57 endpoints before
its swaps and +10.1 ps after 934 and then 8 swaps (3,491 cells on SLVT), with 1,404 channel inputs held to 80 ps of
margin. The first version of that stage crashed (signal 11 in PathExpanded) because it read the paths of one
find_timing_paths search after starting the next, which frees them; it now reads each search's cells first.

``signoff run signoff/vmb_top.toml --only slack,electrical -j 6 --out build/signoff/top10_timing`` on the final
database of this run (11 minutes; a partial run, so no sign-off, and its parasitics come from a layout with the
shorts above)::

    OPEN  electrical   12 of 13 items passed
            fail port_buffers: 2060 ports meet logic with no buffer or pad between
    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row vmb_top:slack: remove the row
    figures: period_ns=0.88889 setup_slack_ns=0.009943 hold_slack_ns=0.002336

Every slew item and every slack item passed: the tie splits, the trees and the hold buffers answer what run 09
missed, if the layout can be routed clean. The pending rows stay as run 09 left them until a whole run on a clean
layout.

The finished stages (final database, GDS, views) exist in build/ but carry the routing violations above, so they
are not signed off and no figure in the README comes from them. Run 09's layout stays the top's result.
