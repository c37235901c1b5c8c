Top clock tree, first run
=========================

The first top back-end run (flow scripts of bb50832, RTL f807f8c, 8 threads) built the register tree and the macro
feeds of flow/cts_top.tcl on the placed top, repaired hold at FF in both modes and routed globally. It decided three
changes, which the next run carries.

Clock tree
----------

The tree builder gave the 11,727 registers a tree of 844 BUFx16f buffers, 6 to 7 levels deep, after the clock mux at
the north edge. The mux output arrives at 85 ps (SS), so the tree itself takes about 205 ps. The channels' clk_core
pins and the SRAMs' clock pins were taken off the tree and fed by lines of BUFx16f from two buffers beside the mux::

    feed                       delays     fed_ps    pins_ps  target_ps
    u_channel0_clock                0      226.6      226.6      153.5
    u_channel1_clock                0      191.9      191.9      153.5
    bank0_sram_clock                0      305.0      305.0      241.9
    bank3_sram_clock                1      239.6      271.6      241.9
    clock             sinks     min_ps     max_ps    mean_ps  spread_ps
    clk_core          11743      266.0      322.4      310.9       56.4

No feed reaches its target. A channel's target is the registers' mean (290.5 ps) less the channel's own insertion of
137 ps, which leaves 68 ps from the mux to a pin 150 to 200 um away, and each 60 um of line costs about 30 ps. The
far channels' registers therefore run about 73 ps after the top's mean, the near ones about 38 ps. The SRAM clock pins
lie at the far corner of each macro, 42 um up the gap of its pair, and the far pairs arrive up to 13 ps after their
bank's registers in place of 50 ps before them. Two trials did worse: feeding the channels straight from the mux
slowed the mux for the whole tree (every feed 75 to 130 ps later), and tapping the register tree near each macro gave
325 to 340 ps at the SRAMs.

Hold and global route
---------------------

==================== =========== ========== ========== =========
Stage                WNS (ps)    TNS (ps)   Failing    Hold (ps)
==================== =========== ========== ========== =========
placement            -34.5       -7,358.7   612        -
tree and repair      -41.0       -943.4     52         -19.5 SS
hold, func, FF       -           -          -          +7.5 FF, 972 buffers
hold, shift, FF      -           -          -          -46.9 FF, 1,059 endpoints
global route         -63.6       -          -          +21.1 SS
==================== =========== ========== ========== =========

Global routing on M2 to M7 had no overflow (24.1% of the resources, 815,820 um). The setup misses after it are the
replay control's paths through the port registers, with the launching register 57 ps later than the capturing one,
and the SRAM data inputs of the far pairs, where the FF hold buffers that the late SRAM clock called for lie on the
SS path.

The shift-mode hold misses are all on the PHY inputs: the tester's data reaches a channel pin at the top's mean
arrival, and the channel's registers take it up to 80 ps later. The nets run straight from the die edge to the
channel's pins with no rows beside them, so hold repair cannot reach them.

Changes for the next run
------------------------

- Timing repair at the top may use SLVT twins from placement on (synthesis stays on LVT and RVT).
- A threshold-swap ECO stage on the routed database, with extracted parasitics and sign-off's derates.
- In shift mode the tester changes the PHY inputs no sooner than 150 ps after the scan clock's edge.

Detailed routing of this database was started beside the next run and stopped in its second iteration, with 16,807
markers left, once the next run had been placed. Not measured here: the clock report across the hierarchy, which needs the routed top.
