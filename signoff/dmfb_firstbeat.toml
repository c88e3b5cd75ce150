include = "signoff/dmfb_parity.limits.toml"
design = "$design"

# axi_clk is divided from clk outside the block and rises with every second clk edge.
related_clocks = [["clk", "axi_clk"]]

# Release 4.1: release 4.0 with the first cycle of a run taking no more unshaped bits than the first
# beat has data lanes, laid out again by 4.0's flow from the copy with the first-beat patch
[vars]
design = "build/firstbeat/src/design.json"

[files]
synth = "build/firstbeat/synth/dmfb.v"
def = "build/firstbeat/flow/10_final.def"
gds = "build/firstbeat/gds/dmfb.gds"

# Power from the workload run in functional mode, fed over the block's M9 supply pins
[power]
mode = "func"
workload = "test=workload"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The tone run, the six parity runs and the three first-beat runs are extra bench runs, because the
# design file holds the limit of 12 runs.
[[extra_bench]]
top = "dmfb_tb"
files = ["build/firstbeat/src/tb/dmfb_tb.sv"]
plusargs = ["+test=tone"]

[[extra_bench]]
top = "dmfb_tb"
files = ["build/firstbeat/src/tb/dmfb_tb.sv"]
plusargs = ["+test=parity_hit"]

[[extra_bench]]
top = "dmfb_tb"
files = ["build/firstbeat/src/tb/dmfb_tb.sv"]
plusargs = ["+test=parity_miss"]

[[extra_bench]]
top = "dmfb_tb"
files = ["build/firstbeat/src/tb/dmfb_tb.sv"]
plusargs = ["+test=parity_axi"]

[[extra_bench]]
top = "dmfb_tb"
files = ["build/firstbeat/src/tb/dmfb_tb.sv"]
plusargs = ["+test=parity_conflict"]

[[extra_bench]]
top = "dmfb_tb"
files = ["build/firstbeat/src/tb/dmfb_tb.sv"]
plusargs = ["+test=parity_reset"]

[[extra_bench]]
top = "dmfb_tb"
files = ["build/firstbeat/src/tb/dmfb_tb.sv"]
plusargs = ["+test=parity_workload"]

[[extra_bench]]
top = "dmfb_tb"
files = ["build/firstbeat/src/tb/dmfb_tb.sv"]
plusargs = ["+test=first_beat"]

[[extra_bench]]
top = "dmfb_tb"
files = ["build/firstbeat/src/tb/dmfb_tb.sv"]
plusargs = ["+test=first_beat_case"]

[[extra_bench]]
top = "dmfb_tb"
files = ["build/firstbeat/src/tb/dmfb_tb.sv"]
plusargs = ["+test=first_beat_a_case"]

# Port drivers, loads and the budgets that the specification's table leaves open
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "axi_clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# Macros
[[macro]]
name = "dac_frontend"
lef = "views/dac_frontend.lef"
lib = { slow = "views/dac_frontend_SS.lib", typical = "views/dac_frontend_TT.lib", fast = "views/dac_frontend_FF.lib" }
model = ["views/dac_frontend_model.sv"]

# The parity patch brings the table SRAM's plain-write model in the copy.
[[macro]]
name = "fakeram7_256x34"
model = ["build/firstbeat/src/views/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["views/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement, and scan_out is tied low in the RTL"

# Structure
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the registers are 32 bits wide at byte addresses, so the two low address bits are ignored"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from axi_clk to clk, open while axi_clk is low, so that skew between the two trees can't break hold in shift"

# Resets
# Shift mode only shifts the chains and is not searched for crossings, so only func has entries.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset into its two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
modes = ["func"]
reason = "asynchronous AXI reset into its two-flop synchronizer on axi_clk"

# The DAC front-end's views are generated; a fresh build must equal the committed ones.
[[rebuilt]]
committed = "views/dac_frontend*.lef"
built = "build/views/rebuilt/dac_frontend*.lef"

[[rebuilt]]
committed = "views/dac_frontend_*.lib"
built = "build/views/rebuilt/dac_frontend_*.lib"
