# The channel's functional constraints with 20 ps more hold uncertainty on clk_core (28 ps where they give 8), for
# the routed-database ECO's failing cases. The routed channel meets hold at FF, and the ECO keeps its wires when
# nothing fails, so without this its router and route checks would never run on the cases' faults. On run record
# 13's channel it leaves a miss of -9.0 ps after the threshold swaps, which 11 hold buffers mend, so the router runs.
source [file join [file dirname [info script]] .. .. constraints vmb_channel.func.sdc]
set_clock_uncertainty -hold 28 [get_clocks clk_core]
