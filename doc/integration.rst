Integration notes
=================

The chip carries six copies of vmb_top, one per emulation-processor cluster. Each copy is a hard block of 331.776 x
166.860 um with its four channels placed inside it. Its PHY lanes leave on the south edge and the local fabric port,
cyc_advance, clocks, resets and scan pins on the north edge. The ports are specified in :doc:`interface`, and the
timing exceptions in :doc:`exceptions`.

Hand-off views
--------------

``make handoff`` gathers each level's views under build/handoff/vmb_top/ and build/handoff/vmb_channel/. The views
come from the level's routed database through the flow's own stages, and manifest.tsv lists every file with its
checksum, the stage that made it, the newest commit that changed an input of that stage, and the verdict of any report.

=============== =======================================================================================================
View            Files and how the cluster uses them
=============== =======================================================================================================
GDS             vmb_top.gds, merged into the cluster's layout. It contains the four channels. The SRAMs are empty cells
                (fakeram_256x64), because the kit has only their abstract, and must be filled from the SRAM's own
                layout at the merge.
Abstract        vmb_top.lef, for placement and routing over the block. Every layer that the block uses, M1 to M7, is
                obstructed whole, so the cluster routes over it on M8 and M9 only.
Liberty         vmb_top_ss.lib, _tt.lib and _ff.lib, for the cluster's timing, one corner a session. Each was written
                with that corner alone loaded and with no input driver, so the cluster's own drivers are timed into
                it. Every arc, the PHY ports' included, counts from the clk_core pin.
Netlists        vmb_top.v and vmb_channel.v, for flat timing and simulation. The top instantiates vmb_channel four
                times.
SPEF            vmb_top_ss.spef and vmb_channel_ss.spef, with _tt and _ff, for flat timing. The channel's is read once
                for each instance (read_spef -path u_channelN). The kit has one set of extraction rules, so the three
                corners carry the same wires.
SDC             vmb_top.func.sdc and .shift.sdc as committed, with the .electrical.sdc that they source. They also
                source /opt/signoff/sdc.tcl for the port budgets against the mean clock arrival.
Resolved SDC    vmb_top.func.resolved.sdc and .shift.resolved.sdc, the same constraints as the timer reads them on the
                routed layout, with every reference pin resolved, for tools without that file.
Scan chains     vmb_top_scan_chains.txt, the 24 chains in order, with their parity.
Crossing report crossing_registers.rpt, the arrivals at every register of the paths between ratios, flat, per channel,
                at SS and FF. The channel's folder has its own clock reports (vmb_channel_SS.rpt and _FF.rpt).
=============== =======================================================================================================

The PHY band
------------

A band of eight standard-cell rows (2.16 um) lies between the south die edge and the channels. It holds one BUFx4 for
each of the 2,060 PHY ports, placed under the channel pin that it serves. Each port pin is on M5 at the die edge,
straight below that channel pin and as wide. phy_clk and its data pass through the same buffer cell, so both see the
same delay at the edge, and clk_quarter_fwd is defined on the chN_phy_clk port past its buffer.

The PHY abuts the south edge with its fabric-side pins on the block's port pins, in lane order 0 to 3 from west to
east. No wire or buffer of the cluster is placed between them.

What the cluster must meet
--------------------------

The port budgets count from the mean clock arrival at our registers, so the cluster's registers on the local port
and cyc_advance must be clocked at that mean. Our tree adds at most 350 ps to the top's registers and 595 ps to the
channels' (run record 14 measured 286.9 to 323.4 ps at the top's registers at SS).

================================== =====================================================================================
Port                               Requirement
================================== =====================================================================================
clk_core                           1,125 MHz from the chip PLL, balanced to the cluster's registers as above, with a
                                   transition of at most 40 ps at the pin, the edge at which the Liberty views are taken
clk_scan                           Up to 200 MHz, shift mode only (scan_mode = 1)
lf_req_*, lf_rsp_ready             Valid at most 490 ps after the clock edge, changing no sooner than the edge
lf_req_ready, lf_rsp_*, lf_squash  The cluster keeps 490 ps from their arrival to the edge that takes them, and needs
                                   no hold
cyc_advance                        A one-cycle pulse, valid at most 445 ps after the edge
chN_phy_rx_*                       Launched by the PHY from a rising edge of chN_phy_clk at our pin, changing no sooner
                                   than that edge and valid at most 1,420 ps after it
chN_phy_tx_*                       Taken by the PHY at the next rising edge of chN_phy_clk, with 1,420 ps of setup and
                                   no hold
rst_core_n                         Low for at least 8 core cycles, asynchronous at the pin
link_rst_n[k]                      Low for at least 16 core cycles, asynchronous at the pin
scan_mode, scan_en                 Static, both 0 in functional mode and both 1 to shift
scan_in, scan_out                  In shift mode, 2,000 ps each way against clk_scan, with no hold required of the
                                   driver. The PHY inputs are timed the same way
================================== =====================================================================================

The reset lengths count core cycles from the first rising edge of clk_core at which the reset is low at the pin. Both
resets are synchronized inside, so the cluster need not time them. After a shift the flops hold chain data, and both
resets must be applied before the block is used in functional mode.

The divided clocks are made inside each channel and are not pins. phy_clk is a 50% clock at the quarter rate, rising
with clk_quarter, and stays high while its link is in reset.

The cluster and its partners
----------------------------

- The cluster sends cyc_advance as a one-cycle pulse and sends no further pulse until lf_req_ready has been high or
  lf_squash has been seen. An advance or a local access in the lf_squash cycle belongs to the squashed cycle.
- The cluster keeps taking local responses while an advance is pending, because the drain waits for its reads.
- A link partner reports an emulated cycle finished only after its writes for that cycle are answered. A write that
  arrives after the advance is answered with the error bit and is not performed.
- A link partner takes every access that it sent before a link reset as lost, and may reuse its tags. The block sends
  no response to any of them after the reset, and a write of a later cycle that still waits for its advance when the
  link goes down is not performed. The first access after the reset may wait while the block finishes the older ones,
  for at most the time given in :doc:`interface` (Link sessions).
- Each partner keeps the same flit format, CRC-32 and running-total credits, with a receive queue of QUEUE_DEPTH
  (12) entries. The link runs at one flit per half period while the partner returns credits within two quarter
  periods of our launch.
- A configuration flit from any channel sets the block's bank enables and hash seed. The seed takes effect at the
  next clearing of the signatures.

Scan
----

There are 24 scan chains: chains 0 to 7 are the top's own and chains 8 + 4k to 11 + 4k are channel k's. Shift with
scan_mode = 1 and scan_en = 1. The chains invert at every stage, because the kit's scan flop has only an inverted
output. The chain list with its parity is among the hand-off views.

Power
-----

The supplies are VDD and VSS. The top routes on M1 to M7 and brings its supplies out on M7 straps, which also join the
channels' M6 supply pins. The static IR-drop limit of 3% per rail is shared between the levels, since their drops add:
1% inside each channel, from its M6 pins, and 2% across the top, from its M7 straps, at 3.5 mW for each SRAM. The
chip's grid above M7, from the bumps to those straps, is not part of this share and needs its own budget.

Sign-off's power figure takes the workload run's activity on the final netlist. Each SRAM counts at its Liberty view's
clock-pin energy, which the view charges at every clk edge whatever ce_in does, plus the specification's 3.5 mW, which
the top's sign-off limits add to each instance (signoff/vmb_top.limits.toml). Each channel counts at the figure of its
own sign-off run. Run record 14 reads 171.9 mW for vmb_top and 4.8 mW for vmb_channel. Neither SRAM term depends on
whether the SRAM is accessed, so the figure is an estimate.

Estimates
---------

The SRAM has a typical view only, which the constraints derate by 10% each way at SS and FF. These figures rest on it
and are estimates:

- Every slack at an SRAM pin or through an SRAM, at both corners. This covers the paired read with its stamp compare
  and select, and hold at the SRAM inputs.
- The lead of the SRAM clock pins over their bank's registers.
- Power and static IR drop, which take each SRAM's power from its view's clock-pin energy and the specification's
  3.5 mW rather than from a model of the SRAM (see `Power`_).
