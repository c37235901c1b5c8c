kind = "block"
kit = "asap7"
cells = 70000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 3.5

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_half*"]
modes = ["func"]
period_ns = 1.77778
uncertainty_ns = [0.008, 0.053]
optional = true

[[timing.clock]]
name = ["clk_quarter*"]
modes = ["func"]
period_ns = 3.55556
uncertainty_ns = [0.008, 0.107]
optional = true

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.107]

[[timing.port]]
name = ["lf_*"]
modes = ["func"]
input_ns = [0.0, 0.49]
output_ns = [0.0, 0.49]

[[timing.port]]
name = ["cyc_advance"]
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = ["ch*_phy_rx_*"]
modes = ["func"]
input_ns = [0.0, 1.42]
against = "pin"

[[timing.port]]
name = ["ch*_phy_tx_*"]
modes = ["func"]
output_ns = [0.0, 1.42]
against = "pin"

[[goal]]
figure = "bench_accesses_per_cycle"
min = 3.0

[[goal]]
figure = "die_area_um2"
max = 55361
