Slew margin in the routed-database ECO
======================================

This record routes the top of the RTL of 5339820 with the flow of 51f6f97 and 6b03eb3 in a cache that began empty on
15 cores, to find and mend the slew miss that a clean ``make signoff`` of 0de2472 showed at SS: one pin,
u_request_crossbar/_6889_/A2, at 320.1 ps against 320 in both modes. The channel's stages gave the layout of run
record 21 again, and ``signoff run signoff/vmb_channel.toml --record`` on it gave SIGNOFF PASS, 27 checks passed,
with runs/signoff.csv's channel row unchanged. Figures are at SS from the flow's own stage reports at 12 threads.

The top up to routing
---------------------

Placement, the tree stage and global route repeated run record 25's figures for 0947b1b (+2.1 ps of setup and
+19.1 ps of hold at global route). Detailed routing ended with 0 violations after 50 minutes, at a peak of 31.7 GB.
On the extracted routed wires the top read -89.0 ps at SS (1,633 failing endpoints of clk_core) before the swap
stage, and +7.6 ps after its setup swaps, with 8,677 cells on SLVT.

The slew miss
-------------

On the routed wires the net of _6889_/A2 is a BUFx5 of LVT (u_request_crossbar/place30784) driving five AO22x1 inputs
and one buffer over a long wire: 112.0 ps at the driver's output, and 328.8, 328.7 and 328.5 ps at the three far
AO22 inputs. The swap stage judged slew before its setup swaps, and exactly at the limit, and no later stage judges
SS: the setup swaps took the driver to SLVT, which left 320.0 ps at _6889_/A2, and the hold stages' slower twins,
buffers and new wires move slews by fractions of a picosecond.

The swap stage now judges slew after its setup swaps, against 300 ps (the cells' 320 ps less 20), and lists the
drivers of nets within 40 ps of the limit, which neither hold stage takes to a slower twin (51f6f97). On this route
it swapped 4 drivers, left 18 pins over 300 ps (the worst _6889_/A2 at 320.0 ps, whose driver has no faster twin,
and one port, lf_rsp_data[42], at 301.0 ps) and listed 17 drivers. The functional hold stage gave four nets a
repeater each: those of u_request_crossbar/place30784 and place30921 and of u_response_crossbar/place34772 and
place34703.

The ECO's routing
-----------------

That stage's routing stopped: the first attempt on a pin without an access point (u_local_queue's scan_en net, whose
wires then went, as the stage provides), and each of the next three on one Lef58CutSpacingTable violation on V3 of
the repeater net u_response_crossbar/net34702 at (214.60, 115.85) um, which the router laid out the same way each
time that the net returned alone. From 6b03eb3, from the second return on, the signal nets of the cells within 2 um
of a violation return with it.
The stage of 6b03eb3 ran again from the same swap stage, with the same hold repair and repeaters; its second
routing attempt again left that one violation on net34702 (783 s), and the return that sends the nearby nets too was
still to come when this record was written. The stages after it, the top's GDS and views, and the top's sign-off
have not run on this route.
