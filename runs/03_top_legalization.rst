Top placement: legalization failures
====================================

Three runs of flow/place.tcl on vmb_top failed in detailed placement before the top placed.

1. Port buffers on the PHY lanes::

       [INFO RSZ-0027] Inserted 1130 BUFx2_ASAP7_75t_L input buffers.
       [ERROR DPL-0036] Detailed placement failed.

   buffer_ports put a buffer on each of the 2,060 ch<N>_phy_* ports, whose nets run straight into a channel pin, and
   the band under the channels has no rows. Fix: a net from a port to a macro pin is set dont_touch before
   buffer_ports, since the channel buffers its own pins.

2. Cells in the SRAM row: global placement pulled three to five cells of each bank pair into the 3 um pin gap between
   its SRAMs, out of reach of any row. A hard blockage over the row fixed that but failed the row check::

       [WARNING DPL-0004] Placed in rows check failed (3707).
       [ERROR DPL-0033] detailed placement checks failed.

   The detailed placer counts sites under a placement blockage as blocked, so the taps placed there failed. Fix: no
   blockages; tapcell cuts the rows around every macro with a halo of half the channel gap (4 um) in x and 2 um in y,
   so no row is left between channels or in the SRAM row's gaps.

Each top placement takes over 20 minutes at 75,000 cells, most of it in the timing-driven repair inside global
placement.
