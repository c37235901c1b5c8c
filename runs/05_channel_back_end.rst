Channel back end and sign-off
=============================

Stages of flow/backend.mk on the placed channel at QUEUE_DEPTH 12: scan stitching, clock tree, hold, global and
detailed routing, fill, GDS, routed views, then two whole runs of ``signoff run signoff/vmb_channel.toml``.

Clock tree
----------

The stock tree builder on every clock net left the gated sinks to the H-tree that it builds for the two gates::

    clk_core     86.0 - 98.2 ps    (8 registers, straight on the port net)
    clk_half    291.2 - 347.8 ps   (2,178 registers)
    clk_quarter 263.7 - 343.5 ps   (524 registers)

The generated clocks on the gate outputs hide the gated sinks from the latency balancer, so core and divided
registers were 200 to 260 ps apart. We now build trees on the gated nets only (clock_tree_synthesis -clk_nets), let
the port drive the two gates (ICGx4) and the core registers directly, and put buffers in front of the quarter root
and the core registers until their mean arrival meets the divided registers' mean. The register that drives phy_clk
was moved to its pin and taps the core net about 75 ps ahead, because with the first balance phy_tx_ missed hold
against the forwarded clock by 278 ps.

Hold
----

With SS and FF loaded in one session, the divided clocks took the slow corner's latency up to the gate at FF too
(clk_half source latency 28.8/64.6 ps against 17.3/35.3 ps with FF alone), so hold is repaired at FF in sessions of
its own: 786 buffers in func mode at an 8 ps margin, and 176 in shift mode with scan_mode freed, after the first
sign-off run showed two shift-mode hold misses of 2 ps (scan_en to an SE pin, and phy_clk).

Routing
-------

Global routing on M2 to M6 had no overflow (M2 48.5%, M3 45.3%). Detailed routing went from 4,097 markers to 0 in
five iterations and 13 minutes on 4 threads. ASAP7 has no antenna rules. Fill uses the plain filler cells, since the
decap cells' M1 shapes were not kept clear by the router.

Sign-off
--------

The second whole run passed every check but record, whose row was then written with --record::

    setup_slack_ns=0.016355 hold_slack_ns=0.00262 cell_area_um2=2241.4 wire_length_um=62175 power_mw=4.9674
    clock_latency_ns=0.1583 clock_skew_ns=0.102 port_skew_ns=0.0926 clock_slew_ps=34.9
    drc: 0 judged markers (21,727 stock markers in 13 rules); routing 0 violations, 0 opens, 0 shorts; ir 0.198%

================ ============ ====== =========== ========= ======== ============== ==========
Stage            WNS SS (ps)  TNS    Hold SS/FF  Overflow  Markers  Cell area      Util
================ ============ ====== =========== ========= ======== ============== ==========
placed           0.0          0      -           -         -        2,090 um2      62.6%
routed, signed   +16.4        0      +2.6 / +5.5 0         0        2,241 um2      67.1%
================ ============ ====== =========== ========= ======== ============== ==========

Our clock report on the routed database (clock tree parasitics estimated from placement) gives, from the channel's
clk_core pin, core 140.6 ps, half 131.4 to 136.7 ps and quarter 133.9 to 134.0 ps at SS, with the worst crossing
register pair 6.6 ps apart (2.5 ps at FF).

Unchecked here: the channel's insertion counted from the top's clock source, and hold inside the channel in flat
timing with the top, where the FF margin of 5.5 ps may not be enough.
