Interface
=========

Brookite-VMB is seen from outside at three places: the local fabric port and the cycle-advance input on the north edge of
vmb_top, the four PHY lanes on its south edge, and the clock, reset and test pins. Inside, each vmb_channel meets the top's
own logic at its north edge. This document gives what is seen at each of them, fully enough to verify from. The rules of
versions, squash and advance are in :doc:`replay`.

Clocks and phases
-----------------

clk_core (888.889 ps) enters at the top. Each channel divides it by its own two-bit count and makes clk_half and
clk_quarter with clock gates on its copy of the core tree, so every divided edge is also a core rising edge. A gated
clock is high for the first half of the core cycle in which its gate is open.

=============== ======== ===================================================================================
Signal          Domain   Meaning
=============== ======== ===================================================================================
half_phase      clk_core High in the core cycle whose closing edge is also a clk_half rising edge
quarter_phase   clk_core High in the core cycle whose closing edge is also a clk_quarter rising edge
phy_clk         (clock)  50% clock at the quarter rate, rising with clk_quarter, forwarded to the PHY
=============== ======== ===================================================================================

In normal operation half_phase is high in every second core cycle and quarter_phase in every fourth, and a quarter edge is
always a half edge. While a link reset is applied the count holds its last state (3), both gates are open and both phase
outputs are high in every cycle, so the link's domains are clocked at the core rate and take their reset values. phy_clk
stays high during a link reset. The first quarter period after the reset is whole. Each channel has its own count, so the
four channels' phases differ after link resets.

In shift mode (scan_mode = 1, scan_en = 1) the top's clock mux drives the core tree from clk_scan and scan_mode holds
every channel's gates open, so every flop shifts on clk_scan.

With scan_mode = 1 and scan_en = 0 (capture) the clocking is the same, but every flop takes its D input at each clk_scan
edge. The count, phy_clk and the link reset synchronizers then run at one step per clk_scan edge, and the link domains are
clocked at every edge, because their gates are open. After a shift the flops hold chain data, so both resets must be
applied before the block is used in func mode.

Transfers between the top and a channel
---------------------------------------

Every signal between the top's core logic and a channel's half-rate or quarter-rate registers is timed as an ordinary
single-cycle path of clk_core, because of the following rule. A half period spans core edges e to e + 2 with half edges
at e and e + 2, and half_phase is high in the core cycle that ends at e + 2.

- A channel launches its half-rate outputs at the half edge e. The top samples them at e + 1, in the core cycle that
  follows a phase cycle.
- The top launches every signal bound for a half-rate register at e + 1, at the start of a phase cycle, and holds it until
  e + 3. The channel captures it at e + 2.
- Quarter-rate signals follow the same rule with quarter_phase: the top launches at the start of a quarter phase cycle
  and holds the value for four core cycles.

Handshakes on the half-rate ports complete at a half edge. For the request port, the top samples req_valid and the
request fields at e + 1, captures them there if it has room, and drives req_ready high from e + 1 to e + 3 for exactly
the request that it captured. The transfer is complete at e + 2, where the channel sees req_valid and req_ready both
high. For the response port, the top samples rsp_ready at e + 1 and drives rsp_valid and the response fields from e + 1
to e + 3 only when the sampled rsp_ready was high, so every response that it drives is taken at e + 2.

vmb_channel ports
-----------------

================= ====== ======== =========== ==============================================================================
Port              Dir    Width    Clock       Meaning
================= ====== ======== =========== ==============================================================================
clk_core          in     1                    Core clock from the top's tree (clk_scan in shift mode)
core_rst_n        in     1        clk_core    The top's core reset, already synchronized, active low
link_rst_n        in     1        async       Link reset, active low, synchronized inside
scan_mode         in     1        static      1 in shift mode
scan_en           in     1        static      Scan enable
scan_in           in     4        clk_scan    Scan chain inputs
scan_out          out    4        clk_scan    Scan chain outputs
phy_rx_data       in     256      fwd clock   Receive word, flit 0 in [127:0] and flit 1 in [255:128]
phy_rx_valid      in     1        fwd clock   The receive word holds two flits
phy_tx_data       out    256      fwd clock   Transmit word, same layout
phy_tx_valid      out    1        fwd clock   The transmit word holds two flits
phy_clk           out    1                    Forwarded quarter-rate clock (clk_quarter_fwd)
req_valid         out    1        clk_half    A remote access is offered
req_ready         in     1        clk_half    The top took the access sampled in this half period
req_write         out    1        clk_half    1 for a write
req_addr          out    11       clk_half    Line address (bank in [2:0], row in [10:3])
req_data          out    56       clk_half    Write word
req_cycle         out    8        clk_half    Low eight bits of the emulated cycle of the access
req_tag           out    8        clk_half    Link partner's tag, returned with the response
req_epoch         out    1        clk_half    Link epoch
rsp_valid         in     1        clk_half    A response is offered
rsp_ready         out    1        clk_half    The channel has room for a response
rsp_data          in     56       clk_half    Read word (0 for a write)
rsp_stamp         in     8        clk_half    Stamp of the version read or written
rsp_tag           in     8        clk_half    Tag of the access
rsp_epoch         in     1        clk_half    Epoch of the access
rsp_error         in     1        clk_half    The access was refused (see below)
cfg_valid         out    1        clk_half    High for one half period with a new configuration
cfg_bank_enable   out    8        clk_half    Bank enables from the last configuration flit
cfg_hash_seed     out    16       clk_half    Hash seed from the last configuration flit
sq_valid          in     1        clk_quarter High for one quarter period with a squash notice
sq_cycle          in     8        clk_quarter Emulated cycle that was squashed
half_phase        out    1        clk_core    See above
quarter_phase     out    1        clk_core    See above
link_up           out    1        clk_core    The channel's link domains are out of reset
================= ====== ======== =========== ==============================================================================

vmb_top ports
-------------

================= ====== ======== ========== ===============================================================================
Port              Dir    Width    Clock      Meaning
================= ====== ======== ========== ===============================================================================
clk_core          in     1                   Core clock from the chip PLL
clk_scan          in     1                   Scan clock, shift mode only
rst_core_n        in     1        async      Core reset, active low, synchronized inside
link_rst_n        in     4        async      Link resets of channels 0 to 3
scan_mode         in     1        static     1 in shift mode
scan_en           in     1        static     Scan enable
scan_in           in     24       clk_scan   Chains 0 to 7 are the top's own, 8 + 4k to 11 + 4k are channel k's
scan_out          out    24       clk_scan   Scan chain outputs, same order
lf_req_valid      in     1        clk_core   A local access is offered
lf_req_ready      out    1        clk_core   The block takes an offered access at this edge
lf_req_data       in     128      clk_core   Local request word
lf_rsp_valid      out    1        clk_core   A local response is offered
lf_rsp_ready      in     1        clk_core   The cluster takes the response at this edge
lf_rsp_data       out    128      clk_core   Local response word
lf_squash         out    1        clk_core   High for one cycle when the run-ahead cycle is squashed
cyc_advance       in     1        clk_core   One-cycle pulse: the cluster has finished its run-ahead cycle
chN_phy_*         both            fwd clock  Channel N's PHY ports, as on vmb_channel (N = 0 to 3)
================= ====== ======== ========== ===============================================================================

Local fabric port
-----------------

Both directions are valid/ready handshakes on clk_core. A request is taken at a rising edge where lf_req_valid and
lf_req_ready are both high. lf_req_data must be stable while lf_req_valid is high and lf_req_ready is low.
lf_req_valid may fall before the request is taken, and the request is then not taken. A response is
taken where lf_rsp_valid and lf_rsp_ready are both high, and lf_rsp_valid and lf_rsp_data hold until then.

=========== ======= ========================================================================
Word        Bits    Field
=========== ======= ========================================================================
request     55:0    Write word
request     66:56   Line address (bank in [58:56], row in [66:59])
request     67      1 for a write
request     75:68   Tag, returned with the response
request     127:76  Reserved, ignored
response    55:0    Read word (0 for a write or an error)
response    63:56   Stamp of the version read or written (0 for an error)
response    66:64   0
response    67      1 for a write
response    75:68   Tag of the request
response    76      Error: the bank was disabled by the configuration
response    127:77  0
=========== ======= ========================================================================

Every access, read or write, gets exactly one response. Requests to different banks can be performed and answered in any
order, and the tag tells them apart. Requests to one bank are performed and answered in the order in which they were
taken. An access to a bank whose enable is 0 is not performed and is answered with the error bit set.

The link
--------

A link carries 128-bit flits, two in each PHY word, flit 0 first. Both directions use the same format. The payload is
bits 95 to 0, and bits 127 to 96 hold its CRC-32.

=============== =================== ======================================================================
Bits            Flit                Field
=============== =================== ======================================================================
127:96          all                 CRC-32 of bits 95:0
95:92           all                 Type: 0 idle, 1 read, 2 write, 3 response, 4 configuration, 5 squash notice
91:88           all                 Sent count: queued flits sent by this side since the link reset, modulo 16
87:84           all                 Freed count: receive-queue entries freed by this side since the link reset, modulo 16
82:72           read, write         Line address
71:64           read, write         Emulated cycle (low eight bits)
71:64           response            Stamp
72              response            Error
63:56           read, write, resp.  Tag
55:0            write, response     Word
23:16           configuration       Bank enables
15:0            configuration       Hash seed
7:0             squash notice       Squashed emulated cycle
=============== =================== ======================================================================

Unused bits are sent as 0 and ignored on receipt. The CRC is the common CRC-32 (reflected polynomial 0xEDB88320, initial
value and final XOR 0xFFFFFFFF) over the twelve payload bytes, byte 0 being bits 7:0 and byte 11 bits 95:88. It equals
zlib.crc32 of the payload as twelve little-endian bytes.

Reads, writes and responses are queued flits: each takes one entry of the receiver's queue (QUEUE_DEPTH entries on each
side). Idle, configuration and squash-notice flits are not queued. A received flit with a wrong CRC is dropped whole,
its counts too. A good flit of an unknown type is dropped after its counts are taken.

Credits use running totals, so a lost flit costs nothing once a good one arrives:

- Each side keeps sent (queued flits that it has sent) and freed (its own queue entries freed), both modulo 16, and
  copies them into every flit that it sends. A queued flit carries the sent count that includes itself.
- A side may send a queued flit only while sent minus the partner's last freed count, modulo 16, is below QUEUE_DEPTH.
- On each good flit the receiver compares the flit's sent count with its own count of queued flits received. The
  difference, less one for a queued flit, is the number of queued flits that were lost. These are counted as freed at
  once, since they never took an entry, and the received count takes the flit's value.
- A receive entry is freed when its access is taken by the top.

A lost access gets no response. The link partner must time it out. A lost response likewise.

A channel sends no reads or writes, so it receives no responses or squash notices in normal operation, and its partner
never queues more than the credits allow. A channel handles the other cases as follows.

- A response or squash-notice flit is dropped after its counts are taken. A response is a queued flit, so it is also
  counted as freed at once.
- A read or write whose sent count equals the channel's count of queued flits received is a repeat. Only its freed count
  is taken.
- A read or write that finds all QUEUE_DEPTH entries held was sent without credit. It is dropped and counted as freed at
  once, and it gets no response.

Each channel sends a flit in every half period while the link is up: a squash notice when one is pending, else a response
when one is queued and the partner has credit, else an idle flit. phy_tx_valid is high in every word while the link is
up. The receive side takes a word only while phy_rx_valid is high.

Received reads and writes go to the top through the request port in arrival order, with the channel's link epoch.
Responses with an epoch other than the channel's present one are dropped by the channel without a flit. A configuration
flit updates cfg_bank_enable and cfg_hash_seed and pulses cfg_valid. The top keeps one configuration for all channels,
and when several channels present one in the same core cycle the highest-numbered channel's is kept. The top uses a new
hash seed only from the next clearing of the signatures.

A channel's present configuration is the one from its last configuration flit since its own link reset. After a core
reset the channel raises cfg_valid with it for one half period, launched at the second half edge at which core_rst_n is
seen high, which is 3 or 4 core cycles after core_rst_n rises. A channel that has received no configuration flit since
its link reset sends nothing then.

When the top squashes the run-ahead cycle it raises sq_valid to every channel whose link is up, with the squashed cycle,
and each of them sends one squash-notice flit ahead of any other flit. A squash at edge k + 3 or earlier after a link
reset (k as in :doc:`channel`, Resets and epoch) may send no notice on that link. Notices that meet in one channel before the first
is sent are merged, and the flit carries the latest cycle.

Resets
------

All flops have synchronous resets. rst_core_n and each link_rst_n are asynchronous at the pins and pass through two-flop
synchronizers on clk_core.

============== ================ =============================================================================================
Reset          Minimum length   Effect
============== ================ =============================================================================================
rst_core_n     8 core cycles    Clears the top's core logic. The channels' links and dividers keep running. Each channel's
                                link epoch returns to 0 and the channel sends its present configuration to the top again
                                after the reset. When the reset ends, the top writes every line (see :doc:`replay`), and
                                lf_req_ready and every req_ready stay low until that pass ends. A squash notice that no
                                channel has taken from sq_valid is lost.
link_rst_n[k]  16 core cycles   Holds channel k's divider count and opens its gates, empties its queues, zeroes its link
                                counts, flips its link epoch and drops link_up. The channel takes no PHY word, and
                                from the second core edge after link_up falls it offers no request until link_up is
                                high again. The top ends channel k's link session as `Link sessions`_ gives.
============== ================ =============================================================================================

The minimum lengths count core cycles from the first rising edge of clk_core at which the reset is low at the pin. A
reset of the stated length clears every synchronizer, pipeline stage and handshake behind it. Both resets together have
the effect of each. No port takes a transfer while the logic behind it is in reset.

Link sessions
~~~~~~~~~~~~~

A link session of channel k lasts from the end of one of its link resets to the start of the next. The link epoch is
one bit, so after two resets an access of an old session would carry the present epoch again. The top therefore keeps
every access of an earlier session away from the present one, and the partner gets a response only to an access that
it sent in the present session. The accesses of channel k that the top holds when link_up falls end as follows.

=========================================== ==========================================================================
Access                                      Outcome
=========================================== ==========================================================================
Response already launched on rsp_valid      Dropped by the channel, which flips its epoch and empties its queues.
Read, or write of the committed or an       Performed, or refused, as in a session. Its response is dropped.
earlier emulated cycle, taken by the top
Write of a later emulated cycle that waits  Discarded at the end of the core cycle after the first one with link_up
in the channel-port register (d from 1 to   low, if it still waits in that cycle. It is not performed and gets no
127, :doc:`replay`)                         response.
=========================================== ==========================================================================

Up to the second core edge after link_up falls, the channel can still offer a request, and the top can take it or
launch a response. Such an access belongs to the earlier session, and the table gives what becomes of it.

The next session starts when link_up is high and every access of channel k taken before the reset has left the top and
had its response dropped. Until then req_ready and rsp_valid stay low, and further link resets only extend the wait. A
channel access waits for nothing but its bank. With eight old writes to one bank at which every source offers writes,
the session starts at most 160 core cycles after link_up falls, or at the second core edge after link_up rises if that
is later. :doc:`pipeline` (Link resets) derives the figure and names the traffic that can take longer.
