Integration notes
=================

The chip carries six copies of vmb_top, one per emulation-processor cluster. Each copy is a hard block with its four
channels placed inside it, and is integrated as a rectangle of about 2:1 with its PHY lanes on the south edge and the
local fabric port on the north edge. The ports are specified in :doc:`interface`.

Clocks
------

- clk_core comes from the chip PLL at 1,125 MHz. Port budgets count from the mean clock arrival at our registers, so
  the fabric's registers on the local port must be balanced to ours. The block's own tree adds its insertion delay,
  which is at most 350 ps at the top's flops and 595 ps at the channels' flops.
- clk_scan is used only in shift mode (scan_mode = 1). It is muxed onto the core tree inside the block.
- The divided clocks are made inside each channel and are not pins. Each channel's phy_clk is its forwarded
  quarter-rate clock (clk_quarter_fwd). The PHY's fabric side times phy_rx_data and phy_tx_data against it with
  1,420 ps each way. phy_clk stays high while that channel's link is in reset.

Resets
------

rst_core_n and link_rst_n[3:0] are asynchronous at the pins and are synchronized inside. Hold rst_core_n low for at
least 8 core cycles and each link_rst_n for at least 16. After rst_core_n the block writes every line for 256 cycles
before lf_req_ready rises, and the emulated memory then reads all zero at committed cycle 0.

The cluster and its partners
----------------------------

- The cluster sends cyc_advance as a one-cycle pulse and sends no further pulse until lf_req_ready has been high or
  lf_squash has been seen. An advance or a local access in the lf_squash cycle belongs to the squashed cycle.
- The cluster keeps taking local responses while an advance is pending, because the drain waits for its reads.
- A link partner reports an emulated cycle finished only after its writes for that cycle are answered. A write that
  arrives after the advance is answered with the error bit and is not performed.
- Each partner keeps the same flit format, CRC-32 and running-total credits, with a receive queue of QUEUE_DEPTH
  (12) entries. The link runs at one flit per half period while the partner returns credits within two quarter
  periods of our launch.
- A configuration flit from any channel sets the block's bank enables and hash seed. The seed takes effect at the
  next clearing of the signatures.

Test
----

There are 24 scan chains: chains 0 to 7 are the top's own and chains 8 + 4k to 11 + 4k are channel k's. Shift with
scan_mode = 1 and scan_en = 1 at up to 200 MHz. The chains invert at every stage, because the kit's scan flop has only
an inverted output; the chain list with its parity is written by the flow (build/flow/<level>/scan_chains.txt).

Power and layers
----------------

The top routes on M1 to M7 and brings its supplies out on M7 straps. The channels route on M1 to M6 with their supply
pins on M6, joined by the top's M7 straps. The static IR-drop budget of 3% is shared 1% to the channels and 2% to the
top, with 3.5 mW for each SRAM, so the chip's grid must deliver the supply at the block's M7 pins within its own
budget.

Hand-off views
--------------

Each level's views are built by make from the committed files (``make flow-channel-backend``, then
``make flow-top-backend``), and none is committed:

================================== ==================================================================================
View                               Where
================================== ==================================================================================
GDS                                build/flow/<level>/<level>.gds (the SRAMs stay empty cells, since the kit has only
                                   their abstract)
Abstract LEF                       build/flow/<level>/final/<level>.lef
Liberty at SS, TT and FF           build/flow/<level>/final/<level>_ss.lib, _tt.lib, _ff.lib, each written in a
                                   session with one corner loaded and from constraints with no input driver
Netlist                            build/flow/<level>/final/<level>.v
Routed database                    build/flow/<level>/8_final.odb
Scan chains                        build/flow/<level>/scan_chains.txt
SPEF per corner                    build/signoff/<level>/parasitics/ after ``signoff run signoff/<level>.toml``
SDC by mode                        constraints/<level>.func.sdc and .shift.sdc
================================== ==================================================================================
