include = "signoff/vmb_channel.limits.toml"
design = "designs/vmb_channel.json"

[files]
synth = "build/flow/vmb_channel/1_synth.v"
odb = "build/flow/vmb_channel/8_final.odb"
gds = "build/flow/vmb_channel/vmb_channel.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vmb_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vmb_channel.shift.sdc"]

# PORT BUDGETS
# The north ports follow the split in the functional SDC: 40% of the core cycle to the top on the half- and
# quarter-rate ports and 60% on the status outputs and the synchronized core reset.
[[timing.port]]
name = ["req_ready", "rsp_valid", "rsp_data*", "rsp_stamp*", "rsp_tag*", "rsp_epoch", "rsp_error", "sq_*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.355556]

[[timing.port]]
name = ["req_valid", "req_write", "req_addr*", "req_data*", "req_cycle*", "req_tag*", "req_epoch", "rsp_ready", "cfg_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.355556]

[[timing.port]]
name = ["half_phase", "quarter_phase", "link_up"]
modes = ["func"]
output_ns = [0.0, 0.533333]

[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.533333]

[[timing.port]]
name = ["phy_clk"]
load_ff = 10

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
from = ["link_rst_n"]
modes = ["func"]
reason = "the link reset is asynchronous at the pin and enters a two-flop synchronizer on clk_core"

[[crossing]]
scheme = "other"
from = ["link_rst_n"]
modes = ["shift"]
reason = "in shift mode the synchronizer flops are ordinary chain stages on clk_scan, and the reset pin is held by the tester"

# MACROS
# The project's model returns a marker word while ce_in is low, so that read data used outside the cycle after
# a read shows as a data error in every simulation.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# POWER
[power]
mode = "func"

# GOALS
# Revision 1.1: clock gating of held storage, against 4.82 mW in release 1.0, and the outline fixed at its RTL freeze.
[[goal]]
figure = "power_mw"
max = 3.9

[[goal]]
figure = "die_area_um2"
max = 3338.6
