Channel placement at 62%
========================

Runs of flow/place.tcl on vmb_channel at QUEUE_DEPTH 12, 62.5% utilization, SS with 5% derates, ideal clocks.

The first placement missed clk_half by 39.9 ps on 745 endpoints, all on one cone::

    req_ready -> u_rx_queue      -39.9 ps   739 paths
    req_ready -> u_request_port  -10.9 ps     6 paths

req_ready comes from the top's port register in the cycle before the half edge, and selects the load of the request
register and the RX queue's pointers directly, because the handshake leaves no other cycle for it. The port budget
gives the top 355.6 ps of the core cycle, so the channel keeps about 480 ps for a select that fans out to 84 bits of
every entry. The cone was spread across the west half by global placement, and the PHY band beside the south pins was
packed, which pushed the queue away from the north pins.

Fixes in the next run: a density limit on the PHY band during global placement only (lifted before legalization, since
the detailed placer counts sites under a blockage as blocked), and a setup repair after legalization.

============================== ========= ========= ========= ======== =========== ==========
Run                            clk_core  clk_half  clk_qtr   failing  cells       util
============================== ========= ========= ========= ======== =========== ==========
depth 12, first                +194.6    -39.9     +342.9    745      14,018      62.5%
depth 12, PHY band limit       +196.7    0.0       +342.5    0        14,042      62.6%
============================== ========= ========= ========= ======== =========== ==========

Slacks in ps. Not checked at this stage: hold, clock tree, routing.
