Timing exceptions
=================

Both levels are timed in two modes, func and shift, from the constraints in constraints/ (vmb_top and vmb_channel,
one file a mode, with the electrical file that each sources). Every path between clock ratios is timed as an ordinary
path on the edges that the clocks give it. The exceptions that remain set the mode, define the divided and forwarded
clocks, bound the asynchronous reset pins, and, at the top alone, relate the PHY ports to the channel's timing view.
No clock group, set_disable_timing or full false path is used at either level.

Paths between ratios
--------------------

Each channel makes clk_half and clk_quarter with clock gates on its copy of the core tree. Both are generated clocks
of clk_core on the gate outputs, with edges {1 2 5} and {1 2 9}, so every divided edge is also a core edge and each
divided clock is high for the first half of the core cycle in which its gate is open. For every launch edge the timer
takes the next capture edge as the setup check and the launch edge itself as the hold check. The setup requirement of
a path is then the shortest distance from a launch edge to the next capture edge:

================================== ====================== ====================== ============ ====================
Path                               Launch                 Capture                Setup        Hold
================================== ====================== ====================== ============ ====================
Top to half rate, channel port     clk_core, top          clk_half, channel      888.9 ps     same edge
Half rate to top, channel port     clk_half, channel      clk_core, top          888.9 ps     same edge
Half to quarter rate, gearboxes    clk_half               clk_quarter            1,777.8 ps   same edge
Quarter to half rate, gearboxes    clk_quarter            clk_half               1,777.8 ps   same edge
Core to quarter, squash notice     clk_core, top          clk_quarter, channel   888.9 ps     same edge
Channel core to divided, retiming  clk_core, channel      clk_half, clk_quarter  888.9 ps     same edge
================================== ====================== ====================== ============ ====================

These are the transfers that the design makes, or tighter ones. The top launches toward a half-rate or quarter-rate
register at the start of a phase cycle, one core cycle before the divided edge that takes it, and samples half-rate
outputs in the cycle after one (see :doc:`interface`), so the port and squash transfers take exactly one core cycle. The
gearboxes move a flit in one half period, or in a whole quarter period that is timed as a half. Each retiming flop in
:doc:`channel` takes one core cycle by design. No path therefore needs a multicycle or false path. The capture clock's
uncertainty applies (27, 53 and 107 ps for setup at the core, half and quarter rate, 8 ps for hold).

The channel's sign-off times the gearboxes and the retiming inside the channel, and the port and squash paths up to
its pins against the port budgets in its constraints. The top's sign-off times the top's side against the channel's
timing view, which relates every channel pin to clk_core. Only flat timing sees each path whole, with both netlists
and their parasitics (scripts/flat_timing.tcl, which defines the divided clocks of each channel on its gates as the
channel's constraints do).

Slack between ratios
--------------------

Worst slack of each path over the four channels, flat, in func mode, with the channel of the worst path in
parentheses (ps). ``make crossing-slack`` runs scripts/crossing_slack.tcl at SS and FF on the final netlists and
parasitics of both levels and fills this table with scripts/crossing_slack_table.py. A corner that has not run is
marked so.

.. Slack table, written by scripts/crossing_slack_table.py from scripts/crossing_slack.tcl

=================================== ======================= ========== ========== =========== =========
Path                                Launch to capture       Setup SS   Hold SS    Setup FF    Hold FF
=================================== ======================= ========== ========== =========== =========
Top to half rate, channel port      clk_core to clk_half    +208.3 (3) +146.7 (0) +466.9 (3)  +68.4 (3)
Half rate to top, channel port      clk_half to clk_core    +16.2 (3)  +83.3 (3)  +393.8 (3)  +27.7 (3)
Half to quarter rate, gearboxes     clk_half to clk_quarter +573.5 (0) +35.3 (3)  +1102.2 (0) +8.3 (0)
Quarter to half rate, gearboxes     clk_quarter to clk_half +325.4 (0) +84.3 (0)  +1023.0 (3) +38.0 (0)
Core to quarter rate, squash notice clk_core to clk_quarter +416.6 (3) +163.7 (1) +599.0 (3)  +66.1 (2)
Channel core to divided, retiming   clk_core to divided     +528.0 (3) +46.2 (0)  +695.8 (3)  +13.0 (3)
=================================== ======================= ========== ========== =========== =========

SS figures from flat timing of build/signoff/vmb_top/layout/final.v, build/signoff/vmb_channel/layout/final.v,
build/signoff/vmb_top/parasitics/SS.spef, build/signoff/vmb_channel/parasitics/SS.spef, checkout 06895f6-dirty.

FF figures from flat timing of build/signoff/vmb_top/layout/final.v, build/signoff/vmb_channel/layout/final.v,
build/signoff/vmb_top/parasitics/FF.spef, build/signoff/vmb_channel/parasitics/FF.spef, checkout 06895f6-dirty.

.. End of the slack table

These are run record 27's layouts. Its checkout differs from 06895f6 only in files that the run and its reports wrote
(runs/, README.md and this table).

The arrivals at the registers at both ends of each of these paths, within 100 ps of each other, are in the crossing
register report (``make crossing-report``, summary in runs/).

Exceptions
----------

Each statement as written, with the paths that it matches as OpenSTA counts them (``make exceptions-count``, which
runs scripts/exceptions.tcl). A path exception counts pairs of startpoint and endpoint, a clock the endpoints that it
captures, and a case the timing arcs that its constant cuts. Both levels were counted on the routed databases of run record 14 (8_final.odb; channel sha256 3646cc59, the same
as run 13's, top sha256 9cceb666). Statements in a loop over the lanes count all four lanes.

vmb_channel
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 10 30 26

   * - Statement (mode)
     - Matches
     - Reason
     - Proof or check
   * - ``create_generated_clock -name clk_half -source [get_ports clk_core] -edges {1 2 5} [get_pins -hierarchical *u_half_gate*/GCLK]`` (func)
     - 4,356 endpoints
     - The half-rate gate opens in every second core cycle. The clock is defined on the gate output, which passes only the CLK arc, so its latency follows the core tree
     - Proof clock_gen_phase (``make proof``): after a link reset half_phase alternates in every core cycle
   * - ``create_generated_clock -name clk_quarter -source [get_ports clk_core] -edges {1 2 9} [get_pins -hierarchical *u_quarter_gate*/GCLK]`` (func)
     - 1,036 endpoints
     - As clk_half, with the gate open in every fourth core cycle
     - Proof clock_gen_phase: quarter_phase is high in every fourth cycle and only with half_phase
   * - ``create_generated_clock -name clk_quarter_fwd -source [get_ports clk_core] -edges {1 5 9} [get_ports phy_clk]`` (func)
     - 257 endpoints
     - phy_clk is a register of the divider count, high for two core cycles and rising with clk_quarter, and the PHY times its side against it
     - Proof clock_gen_phase: phy_clk rises only at a quarter edge. The testbench monitor checks two cycles high and two low in every lane
   * - ``set_case_analysis 0 [get_ports scan_mode]`` (func)
     - 642 arcs
     - Functional mode lets the divider enables drive the gates
     - Mode definition. The testbench runs every functional phase with scan_mode low
   * - ``set_case_analysis 0 [get_ports scan_en]`` (func)
     - 30,538 arcs
     - Functional mode selects every flop's D input
     - Mode definition. Sign-off holds scan_en at 0 in gate-level simulation ([[inserted]])
   * - ``set_max_delay 444.444 -ignore_clock_latency -from [get_ports link_rst_n]`` (func, shift)
     - 1 path
     - The link reset is asynchronous at the pin and enters a two-flop synchronizer. Half a core cycle is kept for the route to the first stage, so that the top can spend the other half
     - Sign-off crossings (synchronizer scheme). Testbench resets run, each link reset at 16 cycles in every phase
   * - ``set_false_path -hold -from [get_ports link_rst_n]`` (func, shift)
     - 1 path
     - A synchronizer takes an edge at any time, so no hold check applies
     - As above
   * - ``set_case_analysis 1 [get_ports scan_mode]`` (shift)
     - 648 arcs
     - Shift mode holds both divider gates open through their test enables, so every flop runs on clk_scan
     - Mode definition. Scan shift simulation through every chain (``make scan-sim``)
   * - ``set_case_analysis 0 [get_pins -hierarchical {*u_half_gate*/SE *u_quarter_gate*/SE}]`` (shift)
     - 2 pins
     - The timer passes no rising edge through an ICG whose SE is held at 1 and would leave every register behind the divider gates untimed. With SE at 0 the CLK to GCLK arc is the same and the divider enables are not constant, so clk_scan reaches those registers as it does through the open gates
     - Scan shift simulation through every chain, with scan_mode high and the gates open (``make scan-sim``)

vmb_top
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 10 30 26

   * - Statement (mode)
     - Matches
     - Reason
     - Proof or check
   * - ``set_case_analysis 0 [get_ports scan_mode]`` (func)
     - 956 arcs
     - Functional mode selects clk_core at the clock mux and lets each channel's divider enables drive its gates
     - Mode definition. The testbench runs every functional phase with scan_mode low
   * - ``set_case_analysis 0 [get_ports scan_en]`` (func)
     - 131,505 arcs
     - Functional mode selects every flop's D input
     - Mode definition. Sign-off holds scan_en at 0 in gate-level simulation ([[inserted]])
   * - ``create_generated_clock -name clk_quarter_fwd$lane -source [get_ports clk_core] -edges {1 5 9} [get_ports ch${lane}_phy_clk]`` (func)
     - 1,028 endpoints
     - Each lane's forwarded clock, as in the channel, defined on the top's port past its buffer
     - As clk_quarter_fwd in the channel
   * - ``set_multicycle_path -setup 4 -end -from [get_ports ch${lane}_phy_rx_*]`` (func)
     - 1,028 paths
     - The channel's timing view relates its PHY pins to clk_core, but inside they meet clk_quarter registers, whose gate opens in the divider state that raises phy_clk. A received word has four core cycles from its forwarded edge
     - Proof clock_gen_phase: phy_clk rises only at quarter edges, which come every fourth core edge. Flat timing (``make flat-timing``) times the same paths against the real clk_quarter registers with single-cycle paths
   * - ``set_multicycle_path -hold 3 -end -from [get_ports ch${lane}_phy_rx_*]`` (func)
     - 1,028 paths
     - The hold check returns to the forwarded edge that launched the word, as in a single-cycle path
     - As above
   * - ``set_multicycle_path -setup 4 -start -to [get_ports ch${lane}_phy_tx_*]`` (func)
     - 1,028 paths
     - A transmitted word leaves a clk_quarter register at the core edge that raises phy_clk, and the PHY takes it at the next forwarded edge, four core cycles later
     - As above
   * - ``set_multicycle_path -hold 3 -start -to [get_ports ch${lane}_phy_tx_*]`` (func)
     - 1,028 paths
     - The hold check returns to the core edge that raises phy_clk, as in a single-cycle path
     - As above
   * - ``set_max_delay 888.889 -ignore_clock_latency -from [get_ports {rst_core_n link_rst_n*}]`` (func, shift)
     - 5 paths
     - The resets are asynchronous at the pins and enter two-flop synchronizers on clk_core, at the top and in each channel. One core cycle is kept for the route to the first stage
     - Sign-off crossings (synchronizer scheme for rst_core_n, and the channel's own run for link_rst_n). Testbench resets run, each reset at its minimum length in every phase
   * - ``set_false_path -hold -from [get_ports {rst_core_n link_rst_n*}]`` (func, shift)
     - 5 paths
     - A synchronizer takes an edge at any time, so no hold check applies
     - As above
   * - ``set_case_analysis 1 [get_ports scan_mode]`` (shift)
     - 952 arcs
     - Shift mode selects clk_scan at the clock mux and holds every channel's gates open through their test enables
     - Mode definition. Scan shift simulation through all 24 chains
   * - ``set_case_analysis 0`` on ``[get_pins -quiet -hierarchical {*u_half_gate*/SE *u_quarter_gate*/SE}]`` where it matches (shift)
     - none with the channels' views, 8 pins flat
     - As in the channel: flat, the divider gates' SE pins are taken as 0, so that clk_scan reaches each channel's divided-clock registers
     - Flat timing (``make flat-timing``) fails unless every divider gate's SE reads 0 in shift mode

The PHY multicycle paths are the only exceptions between clock ratios. They exist only because the top sees each
channel through its timing view, and they match no path inside the channels.

Disabled arcs
~~~~~~~~~~~~~

On both counted databases every disabled timing arc is cut by a constant of the case analysis (30,554 in the channel
and 131,527 at the top in func mode, 648 and 952 in shift mode). The timer broke no loop, and no constraint disables an
arc.

Other constraint files and scripts
----------------------------------

The views constraints (vmb_channel.views.sdc, vmb_top.views.sdc) only serve to write the Liberty views. They repeat the
case analysis and the reset bounds of func mode and define no divided or forwarded clock, since write_timing_model
keeps only clocks that enter at a port.

Our own flat timing changes two things in its session, which the hand-off constraints do not carry, and checks a third:

- It defines clk_half and clk_quarter of each channel on its gates again, with the channel's uncertainties.
- It sets the PHY multicycle paths back to single-cycle paths, because flat, the PHY pins meet the clk_quarter
  registers themselves.
- In shift mode it fails unless the top's constraints have held the test enable of every divider gate at 0, since
  OpenSTA passes no rising edge through a clock gate whose test enable is held at 1.
