include = "signoff/vmb_top.limits.toml"
design = "designs/vmb_top.json"
# About 80,000 cells beside four channels and sixteen SRAMs: every tool gets four times its usual time.
patience = 4

[vars]
channel = "build/flow/vmb_channel"

[files]
synth = "build/flow/vmb_top/1_synth.v"
odb = "build/flow/vmb_top/8_final.odb"
gds = "build/flow/vmb_top/vmb_top.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vmb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vmb_top.shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.355556]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.355556]

[[timing.port]]
name = ["ch*_phy_clk"]
load_ff = 10

[[timing.port]]
name = ["ch*_phy_rx_*"]
modes = ["shift"]
input_ns = [0.15, 2.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains after placement; the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
modes = ["func"]
reason = "the core reset is asynchronous at the pin and enters a two-flop synchronizer on clk_core"

[[crossing]]
scheme = "other"
from = ["link_rst_n"]
modes = ["func"]
reason = "each link reset goes straight to its channel, whose own sign-off checks the two-flop synchronizer inside"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "link_rst_n"]
modes = ["shift"]
reason = "in shift mode the synchronizer flops are ordinary chain stages on clk_scan, and the reset pins are held by the tester"

# MACROS
# The project's model returns a marker word while ce_in is low, so that read data used outside the cycle after
# a read shows as a data error in every simulation.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "vmb_channel"
lef = "$channel/final/vmb_channel.lef"
gds = "$channel/vmb_channel.gds"
lib = { slow = "$channel/final/vmb_channel_ss.lib", typical = "$channel/final/vmb_channel_tt.lib", fast = "$channel/final/vmb_channel_ff.lib" }

# POWER
[power]
mode = "func"
