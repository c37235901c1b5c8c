Second whole 1.1 run: the channel's clock slew, and the ECO's routing free of guides
====================================================================================

Run
---

``make signoff`` on a clean checkout of 444f504 (the gate-unit scan order of run record 18) with an empty cache, 15
cores, started 01:13. The channel was built to its views and its sign-off ran beside the top's flow. The run was
stopped at 02:27, in the top's tree stage, once the channel's sign-off had failed, since a failed channel sign-off
ends ``make signoff`` after the stage that is running.

Channel sign-off
----------------

``signoff run signoff/vmb_channel.toml --record -j 3`` passed lock, design, placement, grid, size, structure, equiv,
lvs, crossings, parasitics, electrical, corners, slack, routing, bench, coverage, power, constrained, exceptions, sdc,
ir, rtl and gatesim, and failed one check::

    FAIL  clocks       14 of 16 items passed, 1376 s
          fail slew/func/TT: 61.045 ps (at most 60), u_tx_queue/g_entry[2].u_entry/_189_/CLK; 5 of 2865 pins over
          fail slew/shift/TT: 61.045 ps (at most 60), u_tx_queue/g_entry[2].u_entry/_189_/CLK; 5 of 2865 pins over

The mutants and drc checks had not ended when the run was stopped, so no report.json was written. Run record 17's
channel had passed the same check at 59.656 ps, 0.34 ps under the limit. The two runs differ only in the scan order,
which changes the hold stages and the placement and wires after them.

Cause
-----

The leaf drivers of the tree are sized at the tree stage against a slew limit read at SS on the placement's estimate.
It was 80 ps, on the reasoning that 80 ps at SS is about 54 ps at TT. The failing pin's gate,
u_tx_queue/g_entry[2].u_entry/g_slice[2].u_gate/u_icg, an ICGx3 driving 18 flops over about 12 x 10 um, read 74.1 ps
there. After the hold stages, routing and extraction it read 83.5 ps at SS and 61.0 ps at TT, as sign-off did. Over the
channel's 105 storage gates, the routed slew at TT came to 0.68 to 0.84 times the slew read at the tree stage, 0.71 on
average (openroad on this run's 6_1_tree.odb at SS with the placement estimate, and on its 8_final.odb at TT and SS
with its 7_route_rc.spef).

The limit is now 68 ps at both levels (flow/cts.tcl, flow/cts_top.tcl), so that the largest ratio seen, 0.84, gives
57 ps at TT.

The ECO's routing
-----------------

Run record 17's top stopped in its functional hold ECO with 223 routing violations that the router's later steps did
not touch. That run's 7_2_eco.odb (flow 094a275, the old scan order) was taken through the ECO script up to its
routing and written out, with 276 nets to route again and 81,565 keeping their wires. The two nets whose pins the router
had refused in run 17 (scan_en_tree_1_22__net and scan_en_tree_1_199__net, DRT-1231) lost their wires first. The same
router steps then ran at 6 threads on a shared machine, with one change: the repair steps (rip-up mode 0) no longer
follow the guides.

==================== ============= ==================
Step                 Violations    Time since start
==================== ============= ==================
1, new nets only     264           882 s
2, repair            5             2,966 s
3, repair            0             2,971 s
==================== ============= ==================

Held to their guides, the same steps had stayed at 223 through 36 steps in run 17, and again after every net that the
markers named had lost its wires (run record 17). The markers lay on the first step's tile edges, where a new net's
wire meets a kept one; a repair step that may leave the guides can move either. flow/eco_repair.tcl now runs its repair
steps that way. Only the router's own count was read in this trial: unrouted nets, antennas and timing were not
checked on its result, which was not kept.

Not done
--------

- The ECO's failing cases (``make flow-eco-cases``, about 100 minutes) were not run again with the repair steps free of
  the guides. Whether the supply-plate case still fails is open.
- The top of this run was stopped in its tree stage; none of its figures are recorded.
