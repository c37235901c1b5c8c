Release 1.1: both levels from a clean checkout
==============================================

This is the whole sign-off run of revision 1.1: `make signoff` on a clean checkout with an empty cache, on a new
machine of 15 cores and 47 GB. It started at 4c1e650 at 17:57 and was stopped once, during the top's functional hold
ECO, to change how that stage picks the nets it routes again (094a275). `make signoff` then went on in the same cache
from the same checkout, brought to 094a275, and rebuilt only the stages whose inputs had changed. The RTL is the frozen
269e8e9.

The ECO's routing
-----------------

The top's functional hold ECO found -3.5 ps at FF on the extraction of the routed database, took four cells to a
slower twin and added 28 hold buffers (272 new cells with the legalized neighbours). It then gave 5,401 nets to the
router, 5,136 of them only because a pin of a channel or an SRAM had no preferred access point, as in run record 16.
The router stopped twice on a pin without access point (DRT-1231), each a scan-enable input of an unchanged request
queue flop, and the stage routed that net again and started over, as designed. On the third attempt its first step
took about 14 minutes and left 4,479 violations, and the second step, 15 minutes later, was still at 2,232. At that
rate the two ECO stages would have taken most of the session.

Macro pins carry no preferred access point in the database, and the router reaches them without one: in the same
step it routed all 5,136 of those nets with no DRT-1231 on any macro pin. eco_repair.tcl now leaves macros out of
that check (094a275), so at the top only the nets of new and moved cells are routed again. The same commit allows six
restarts for pins without access instead of three, since this stage needed two.

The channel's hold ECO found no miss and kept its wires, so the change did not reach it. Its stage ran again with
the new script, and its database came out byte for byte the same, so nothing after it was rebuilt and the top kept
its placement, tree and routing.

The run
-------

Times are the machine's clock. The channel ran at 8 threads and the top at 12, and the channel's sign-off ran beside
the top's flow.

======================== ========== ============================================================================
Stage                    Ended      Result
======================== ========== ============================================================================
channel, to GDS          18:27      hold ECO: no miss at FF (worst +1.6 ps), wires kept
channel sign-off         19:00      SIGNOFF PASS with --record
top placement            18:45
top tree                 19:25
top hold, func (FF)      19:28      3,386 hold buffers
top hold, shift (FF)     19:30      30 hold buffers
top global route         19:43      no overflow, usage 25.0%; setup -36.7 ps after repair, and the second
                                    slew repair found 3 violations and added 4 buffers
top detailed route       21:25      40,961, 11,200, 9,277, 751, 116, 13, 2, 2 and 0 violations after its
                                    iterations; 90 minutes (run record 16: 163 at 8 threads)
top setup swaps (SS)     21:25      extracted setup -66.3 ps over 371 endpoints before, 2,389 and 48 cells to
                                    SLVT, 6,027 cells on SLVT in all, setup +10.7 ps, no pin over a limit
top hold ECO, func (FF)  22:13      stopped as above
======================== ========== ============================================================================

The second part, from 22:15 at 094a275:

======================== ========== ============================================================================
Stage                    Ended      Result
======================== ========== ============================================================================
channel sign-off again   22:57      SIGNOFF PASS with --record (make signoff runs it each time)
top hold ECO, func (FF)  23:02      failed: 276 nets routed again and 81,565 kept; after two restarts on the
                                    same two scan-enable pins the first step left 487 violations, the next
                                    steps 247, 224 and 223, and the remaining 36 steps took no time and left
                                    223 (Short 106, Lef58EolKeepOut 66, Metal Spacing 32, 19 others)
======================== ========== ============================================================================

The stage wrote no database, as designed, so `make signoff` stopped there. The top's shift ECO, its sign-off, the own
scripts and the hand-off did not run.

Channel sign-off
----------------

    SIGNOFF PASS vmb_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

========================== =============== ===============
Figure                     Release 1.0     Release 1.1
========================== =============== ===============
power_mw                   4.82            3.13
synth_cells                14,008          11,987
cell_area_um2              2,244.2         2,167.2
die_area_um2               3,592.8         3,338.5
core_area_um2              3,338.5         3,093.6
wire_length_um             -               61,325
setup slack, func SS       +18.1 ps        +28.1 ps
hold slack, FF             +4.8 ps         +1.6 ps
========================== =============== ===============

`signoff run signoff/vmb_channel.toml --release` on the same outputs, with its own output folder, also passed:

    SIGNOFF PASS vmb_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The power goal (at most 3.9 mW) and the die-area goal pass. The hold slack is the scan hop that run record 16 found,
now met by the hold stages' margin on the phy_clk register's successor rather than by an ECO buffer.

The stalled steps
-----------------

Of the 223 markers, 109 pair a net of a new hold buffer (net23xxx) with a kept net, and the others pair two nets that
are not new, such as lf_req_data[28] and scan_in[16] on M7 (six markers). The steps after the fourth visit no tile,
so the router sees nothing that it may rip up there. A trial on a copy of this run's cache ruled out two causes. Every routed net has guides (804,567 in 7_2_eco.odb),
and only 8 of the 166 distinct markers lie between two nets that the stage did not route again, six of them between
clock root nets and the supplies. Taking the wires off all 125 nets named in the markers and routing them again, twice,
gave 783, 244, 223 and 522, 233, 223 violations, and a marker report byte for byte the same as the first. So the
markers come from something that stays when those wires are gone. 105 of the 166 lie within 0.15 um of the first
step's tile edges (every 7.98 um), against about 7% by chance. The track assignment and the access points that the
stage fixes before removing any wire are the other candidates, and the router's source was not read to tell them
apart. That change gained nothing and was not kept. Untried: the later steps in another rip-up mode, the first step
at another tile offset, and a DRC report after every step.

Not done
--------

- The top's two hold ECOs, its GDS and views, its sign-off, `make own-signoff`, `make handoff` and the top's
  `signoff run --release`. The top's power goals and every release 1.0 target at the top stay unjudged.
- The marker rip-up trial above; the shift ECO was not run in it.
- The run was restarted once in its cache (above), so the next whole run, from a clean checkout with an empty cache
  at a flow whose ECO routing converges, is the one that can close release 1.1.
