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

# STRUCTURE
# The local port's words are 128 bits wide, and the interface leaves fields unused.
[[allow]]
what = "constant_output"
names = [
  "lf_rsp_data[64]", "lf_rsp_data[65]", "lf_rsp_data[66]", "lf_rsp_data[77]", "lf_rsp_data[78]",
  "lf_rsp_data[79]", "lf_rsp_data[80]", "lf_rsp_data[81]", "lf_rsp_data[82]", "lf_rsp_data[83]",
  "lf_rsp_data[84]", "lf_rsp_data[85]", "lf_rsp_data[86]", "lf_rsp_data[87]", "lf_rsp_data[88]",
  "lf_rsp_data[89]", "lf_rsp_data[90]", "lf_rsp_data[91]", "lf_rsp_data[92]", "lf_rsp_data[93]",
  "lf_rsp_data[94]", "lf_rsp_data[95]", "lf_rsp_data[96]", "lf_rsp_data[97]", "lf_rsp_data[98]",
  "lf_rsp_data[99]", "lf_rsp_data[100]", "lf_rsp_data[101]", "lf_rsp_data[102]", "lf_rsp_data[103]",
  "lf_rsp_data[104]", "lf_rsp_data[105]", "lf_rsp_data[106]", "lf_rsp_data[107]", "lf_rsp_data[108]",
  "lf_rsp_data[109]", "lf_rsp_data[110]", "lf_rsp_data[111]", "lf_rsp_data[112]", "lf_rsp_data[113]",
  "lf_rsp_data[114]", "lf_rsp_data[115]", "lf_rsp_data[116]", "lf_rsp_data[117]", "lf_rsp_data[118]",
  "lf_rsp_data[119]", "lf_rsp_data[120]", "lf_rsp_data[121]", "lf_rsp_data[122]", "lf_rsp_data[123]",
  "lf_rsp_data[124]", "lf_rsp_data[125]", "lf_rsp_data[126]", "lf_rsp_data[127]"
]
reason = "the response word's bits 66:64 and 127:77 are defined as 0"

[[allow]]
what = "unread_input"
names = [
  "lf_req_data[76]", "lf_req_data[77]", "lf_req_data[78]", "lf_req_data[79]", "lf_req_data[80]",
  "lf_req_data[81]", "lf_req_data[82]", "lf_req_data[83]", "lf_req_data[84]", "lf_req_data[85]",
  "lf_req_data[86]", "lf_req_data[87]", "lf_req_data[88]", "lf_req_data[89]", "lf_req_data[90]",
  "lf_req_data[91]", "lf_req_data[92]", "lf_req_data[93]", "lf_req_data[94]", "lf_req_data[95]",
  "lf_req_data[96]", "lf_req_data[97]", "lf_req_data[98]", "lf_req_data[99]", "lf_req_data[100]",
  "lf_req_data[101]", "lf_req_data[102]", "lf_req_data[103]", "lf_req_data[104]", "lf_req_data[105]",
  "lf_req_data[106]", "lf_req_data[107]", "lf_req_data[108]", "lf_req_data[109]", "lf_req_data[110]",
  "lf_req_data[111]", "lf_req_data[112]", "lf_req_data[113]", "lf_req_data[114]", "lf_req_data[115]",
  "lf_req_data[116]", "lf_req_data[117]", "lf_req_data[118]", "lf_req_data[119]", "lf_req_data[120]",
  "lf_req_data[121]", "lf_req_data[122]", "lf_req_data[123]", "lf_req_data[124]", "lf_req_data[125]",
  "lf_req_data[126]", "lf_req_data[127]"
]
reason = "the request word's bits 127:76 are reserved and ignored"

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

# GOALS
# Revision 1.1: clock gating of held storage, against 171.9 mW in release 1.0 (45.1 mW of it the top's own logic),
# and the outline fixed at its RTL freeze.
[[goal]]
figure = "power_mw"
max = 158

# The top's own logic: its clock tree, flops and combinational cells, without the channels and SRAMs.
[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 34.0

[[goal]]
figure = "die_area_um2"
max = 52852.0

# EXTRA BENCHES
# A local read and a committed-cycle write of one bank held in each entry of every lane's request queue
[[extra_bench]]
top = "vmb_order_tb"
files = ["tb/vmb_flit_pkg.sv", "tests/bench_order/vmb_order_tb.sv"]
plusargs = ["+test=r9_held_write"]
timescale = "1ns/1ps"

# A write of the next cycle held in channel 0's port register across two link resets, then 16 pairs of link
# resets on each lane under traffic: no response to an access taken before a link reset
[[extra_bench]]
top = "vmb_order_tb"
files = ["tb/vmb_flit_pkg.sv", "tests/bench_order/vmb_order_tb.sv"]
plusargs = ["+test=link_two_resets +seed=1"]
timescale = "1ns/1ps"

# A write of the next cycle held in the channel-port register at a link reset on each lane: the new session's
# accesses are taken at once, and the old write is never performed
[[extra_bench]]
top = "vmb_order_tb"
files = ["tb/vmb_flit_pkg.sv", "tests/bench_order/vmb_order_tb.sv"]
plusargs = ["+test=link_held_write"]
timescale = "1ns/1ps"

# A local write held behind an R9 wait while squashes bring its stamp back as the run-ahead stamp: a write of
# a squashed cycle is never written
[[extra_bench]]
top = "vmb_order_tb"
files = ["tb/vmb_flit_pkg.sv", "tests/bench_order/vmb_order_tb.sv"]
plusargs = ["+test=squash_held_write"]
timescale = "1ns/1ps"

# Random traffic with about 100 squashes of one cycle and no advance: the local port stays open
[[extra_bench]]
top = "vmb_order_tb"
files = ["tb/vmb_flit_pkg.sv", "tests/bench_order/vmb_order_tb.sv"]
plusargs = ["+test=squash_entries +seed=1"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "vmb_order_tb"
files = ["tb/vmb_flit_pkg.sv", "tests/bench_order/vmb_order_tb.sv"]
plusargs = ["+test=squash_entries +seed=2"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "vmb_order_tb"
files = ["tb/vmb_flit_pkg.sv", "tests/bench_order/vmb_order_tb.sv"]
plusargs = ["+test=squash_entries +seed=3"]
timescale = "1ns/1ps"

# One squash every 1,200 to 2,000 cycles and no advance: the local port stays open
[[extra_bench]]
top = "vmb_order_tb"
files = ["tb/vmb_flit_pkg.sv", "tests/bench_order/vmb_order_tb.sv"]
plusargs = ["+test=squash_entries_sparse +seed=1"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "vmb_order_tb"
files = ["tb/vmb_flit_pkg.sv", "tests/bench_order/vmb_order_tb.sv"]
plusargs = ["+test=squash_entries_sparse +seed=2"]
timescale = "1ns/1ps"

# Random traffic, 200 writes an emulated cycle from each partner, an advance once they are answered: the port stays open
[[extra_bench]]
top = "vmb_order_tb"
files = ["tb/vmb_flit_pkg.sv", "tests/bench_order/vmb_order_tb.sv"]
plusargs = ["+test=squash_entries_advancing +seed=1"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "vmb_order_tb"
files = ["tb/vmb_flit_pkg.sv", "tests/bench_order/vmb_order_tb.sv"]
plusargs = ["+test=squash_entries_advancing +seed=2"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "vmb_order_tb"
files = ["tb/vmb_flit_pkg.sv", "tests/bench_order/vmb_order_tb.sv"]
plusargs = ["+test=squash_entries_advancing +seed=3"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "vmb_order_tb"
files = ["tb/vmb_flit_pkg.sv", "tests/bench_order/vmb_order_tb.sv"]
plusargs = ["+test=squash_entries_advancing +seed=4"]
timescale = "1ns/1ps"

# 600 squashes of one cycle with no advance, so that relabels take stamps squashed earlier as the committed stamp:
# a committed-cycle write of a line is read back after each squash
[[extra_bench]]
top = "vmb_order_tb"
files = ["tb/vmb_flit_pkg.sv", "tests/bench_order/vmb_order_tb.sv"]
plusargs = ["+test=squash_relabel_wrap"]
timescale = "1ns/1ps"

# Stamp 178 squashed as the run-ahead stamp and, one round of allocations later, taken by a relabel as the
# committed stamp: a committed-cycle write of a line of every bank is read back
[[extra_bench]]
top = "vmb_order_tb"
files = ["tb/vmb_flit_pkg.sv", "tests/bench_order/vmb_order_tb.sv"]
plusargs = ["+test=squash_relabel_stamp"]
timescale = "1ns/1ps"

# A squash after each advance, in every phase of each lane's quarter period and beside link resets: notice cycles
[[extra_bench]]
top = "vmb_order_tb"
files = ["tb/vmb_flit_pkg.sv", "tests/bench_order/vmb_order_tb.sv"]
plusargs = ["+test=squash_notice_phases +seed=1"]
timescale = "1ns/1ps"
