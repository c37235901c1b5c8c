kind = "block"
kit = "asap7"
cells = 14000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_half"]
modes = ["func"]
period_ns = 1.77778
uncertainty_ns = [0.008, 0.053]

[[timing.clock]]
name = ["clk_quarter", "clk_quarter_fwd"]
modes = ["func"]
period_ns = 3.55556
uncertainty_ns = [0.008, 0.107]

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.107]

[[timing.port]]
name = ["phy_rx_*"]
modes = ["func"]
input_ns = [0.0, 1.42]
against = "pin"

[[timing.port]]
name = ["phy_tx_*"]
modes = ["func"]
output_ns = [0.0, 1.42]
against = "pin"

[[goal]]
figure = "die_area_um2"
max = 3593
