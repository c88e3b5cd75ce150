include = "signoff/dmfb.limits.toml"
design = "$design"

# axi_clk is divided from clk outside the block and rises with every second clk edge.
related_clocks = [["clk", "axi_clk"]]

# Release 1.2: release 1.1's function made on the routed 1.2 base in metal only, from the patched
# copy of the 1.0 sources
[vars]
design = "build/tone/src/design.json"

# The netlist is the patched RTL synthesized again, which equivalence compares with the layout.
[files]
synth = "build/tone/synth/dmfb.v"
def = "build/metal/flow/10_final.def"
gds = "build/metal/gds/dmfb.gds"

# The base's base layers, clock tree, ports and pins go to the mask shop once. The metal change
# keeps them, and M1, M8 and M9 with the vias between M7 and M9, whose masks it leaves alone.
[frozen]
start = "build/spare/flow/10_final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M1", "M8", "M9", "V7", "V8"]
reason = "release 1.2 is a metal change on its base, whose base layers are made once"

# A metal change adds, removes, resizes and moves no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The stage routes the 285 nets whose pins change, and the 98 held nets that it frees near the
# markers left after its first router call (run V6); it holds every other net as special wiring and
# removes the 132 stub nets of the spare outputs that the change takes. Sign-off counts the 383
# routed nets and the 132 removed ones, less 6 routed nets that the router drew as they were: 509,
# and may count no more. The stage's other figures, 141 spares used (the remap of the 1.1 change,
# one spare a gate) and 11 masks changed (V2 to V6 and M2 to M7, from make check-masks), are no
# sign-off figures and are held by the project's own checks.
[[goal]]
figure = "nets_rerouted"
max = 509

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

# The tone run is an extra bench run, because the design file holds the limit of 12 runs.
[[extra_bench]]
top = "dmfb_tb"
files = ["build/tone/src/tb/dmfb_tb.sv"]
plusargs = ["+test=tone"]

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

[[macro]]
name = "fakeram7_256x32"
model = ["views/fakeram7_256x32.sv"]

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
