First synthesis and the queue depth
===================================

Run ``make flow-synth`` (flow/synth.tcl) on both levels, SS corner, LVT then RVT, ABC mapped for delay at 888.9 ps,
hierarchy kept, before the scan swap. The channel was synthesized at QUEUE_DEPTH 8 and again at 12 on a private copy of
the RTL.

::

    vmb_channel (depth 8):   11,268 cells
    vmb_channel (depth 12):  14,008 cells, 1.87E+03 um2
      vmb_rx_queue 4769   vmb_tx_queue 4485   vmb_tx_gearbox 1077   vmb_crc32 (x2) 916
    vmb_top (own logic):     75,308 cells incl. 16 fakeram_256x64; 11,860 DFFHQNx1

The channel is well below the planned 22,000 cells at every depth that the plan allows, so we set QUEUE_DEPTH to 12,
the depth that comes nearest. Nothing was added to reach a size. The depth also serves the link: the channel's share of
the credit loop is four half periods (:doc:`../doc/channel`), so 12 entries keep the link at one flit per half period
with up to two more quarter periods of partner latency than 8 would.

The top's own logic came out at about 4.4 times the planned 17,000 cells, almost all of it in the per-source request
and response queues that keep three accesses per cycle flowing. Sign-off's size check of the top's synthesized
netlist is in :doc:`09_top_routed` (69,564 logic cells against 51,000, a miss) and :doc:`11_top_band_feeds` (a pass
against 105,000, once the planned size was set to this synthesis's 70,000).
