Channel
=======

A channel terminates one link. Its receive path takes a 256-bit PHY word in every quarter period, checks its two flits
one per half period, and queues the reads and writes for the request port. Its transmit path queues the top's responses
and frames one flit in every half period, two of which make a PHY word. The PHY registers are the only quarter-rate
logic besides the squash-notice register. Everything between them runs at the half rate, with one CRC-32 per direction
that serves both flits of a word in turn. This note gives the registers, latencies and queue rules behind the ports that
:doc:`interface` specifies.

Receive path
------------

The PHY receive register takes phy_rx_data and phy_rx_valid straight from the pins on each clk_quarter edge. No
half-rate copy of the word is kept. The deframer's logic reads flit 0 from the PHY register in the half period that
ends in the middle of the quarter period, and flit 1 in the one that ends on the next quarter edge, while the register
still holds the same word. Each flit's CRC is checked, its type decoded and its counts applied in that half period, and
a read or write is written into the RX queue, or straight into the request register when the queue is empty and the
register is free.

The RX queue holds QUEUE_DEPTH accesses: QUEUE_DEPTH - 1 entries and the request register, which always holds the oldest.
Only the fields that an access needs are stored (write bit, address, cycle, tag and word, 84 bits). The request
register loads when it is empty or when the top takes its access, so one access can leave every half period. req_ready
selects that load directly, because the transfer rule gives the channel no other way to learn of the take before the
next half edge.

=============================== =========== ============================ ================================================
Register                        Clock       Reset by link reset          Contents
=============================== =========== ============================ ================================================
word, word_valid                clk_quarter word_valid                   PHY receive word
received, freed, partner_freed  clk_half    all                          Link counts (4 bits each)
entries                         clk_half    pointers and fill only       QUEUE_DEPTH - 1 accesses
req_valid and the req_* fields  clk_half    req_valid                    Oldest access, offered to the top
cfg_valid, cfg_bank_enable,     clk_half    cfg_valid, held flag         Last configuration flit
cfg_hash_seed
=============================== =========== ============================ ================================================

Transmit path
-------------

A response is captured in the response register from the ports, dropped there if its epoch is not the channel's present
one, and written into the TX queue at the next half edge. The queue has QUEUE_DEPTH entries of error bit, stamp, tag and
word (73 bits).

The framer picks one flit in each half period: a squash notice when one is pending, else the oldest response when the
partner has credit, else an idle flit. Its payload goes through the CRC without a register. Flit 0 of a word is loaded
into the flit 0 hold register on the half edge in the middle of the quarter period, and the PHY transmit register takes
flit 1 straight from the CRC on the quarter edge, beside the held flit 0. After a link reset sending starts with a
flit 0, so the framer's counts move only for flits that reach the PHY.

rsp_ready is high only while the queue can still store one more response after the one that may arrive for the present
rsp_ready. The count uses rsp_ready itself as the worst case for that arrival, so no port input feeds the logic.

=============================== =========== ============================ ================================================
Register                        Clock       Reset by link reset          Contents
=============================== =========== ============================ ================================================
response register               clk_half    its valid bit                Response from the ports, with its epoch
entries                         clk_half    pointers and fill only       QUEUE_DEPTH responses
rsp_ready                       clk_half    yes                          Room for a response
sent, started                   clk_half    yes                          Responses sent (4 bits), sending has begun
notice_pending, notice_cycle    clk_half    notice_pending               Squash notice waiting for the framer
first_flit                      clk_half    no                           Flit 0 of the next PHY word
phy_tx_data, phy_tx_valid       clk_quarter phy_tx_valid                 PHY transmit word
squash_valid, squash_cycle      clk_quarter squash_valid                 sq_valid and sq_cycle from the ports
=============================== =========== ============================ ================================================

Latencies
---------

The figures are derived from the register stages above. A half period is 2 core cycles, a quarter period 4.

=============================================== ================================================================
From                                            To
=============================================== ================================================================
PHY word taken on quarter edge q                Flit 0's access launched on req_valid at q + 1 half period, flit
                                                1's at q + 2 half periods, when the queue is empty. A
                                                configuration flit's cfg_valid is launched as an access in the
                                                same flit would be
Response taken from the ports at half edge h    Its flit in the PHY word launched 2 or 3 half periods after h,
                                                when the queue is empty and the partner has credit
sq_valid taken on quarter edge q                Notice in flit 1 of the PHY word launched at q + 1 quarter period
Access taken by the top at half edge h          Freed count raised at h, and carried by the PHY word launched at
                                                the first quarter edge from h + 1 half period on
=============================================== ================================================================

Counted from the quarter edge that takes a PHY word to the PHY word that returns the credit of both its flits, the
channel's share of the credit loop is 4 half periods, when the top takes each access in the half period in which it is
offered. The partner's share is counted from the launch of that PHY word to the quarter edge that takes its next word.
The link runs at one flit per half period only while the two shares together are at most QUEUE_DEPTH half periods. A
partner whose word taken two quarter periods after our launch already carries the new freed count adds 4, which a
QUEUE_DEPTH of 8 just covers. Every further quarter period of partner latency needs 2 more entries.

Resets and epoch
----------------

The synchronized link reset is retimed by one flop into each of clk_half and clk_quarter, and core_rst_n by one flop into
clk_half. The divided clocks rise only on core edges, so each of these is a timed path of one core period. While the
link reset is applied the divider keeps both gates open, so the link domains clear at the core rate.

Let k be the core edge at which the synchronized link reset ends, which is the second core edge at which link_rst_n is
high at the pin.

- link_up rises at k + 1, and the link domains take their last reset at k + 1.
- The half-rate logic runs from k + 3, and the first PHY word is taken at k + 5, the first rising edge of phy_clk after the
  reset. The first transmit word, with phy_tx_valid high, is launched at k + 5 as well.

The link epoch flips in the first core cycle of each synchronized link reset and is cleared while core_rst_n is low.
req_epoch is its half-rate copy. Being one bit, the epoch only drops the responses that the top launched before the
reset. Responses to older accesses never reach the channel, because the top opens a new link session only once they have
left it (:doc:`interface`, Link sessions). A core reset does not touch the queues or counts. The configuration sent
again after a core reset, and the flits that a channel drops outside normal operation, are given in :doc:`interface`.
