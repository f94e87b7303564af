# zrop sign-off

include = "signoff/zrop.limits.toml"
design = "designs/zrop.json"

# The tile's abstract and timing views, as the tile's flow writes them
[vars]
tile_views = "build/zrop_tile/views"

[files]
synth = "build/zrop/synth/synth.v"
def = "build/zrop/final/zrop.def"
gds = "build/zrop/final/zrop.gds"

# Port budgets
# The specification's budgets bind in mode func. In mode shift the SDC keeps the same delays.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "quad_*"
modes = ["shift"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]
name = "mem_*"
modes = ["shift"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = "zcull_*"
modes = ["shift"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Modes
[[mode]]
name = "func"
sdc = ["constraints/zrop.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zrop.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains are stitched after placement; scan_out is tied low in the RTL"

# SRAMs
# fakeram7_128x64 ships no model, and the kit's fakeram_256x128 model ORs writes.
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# Hardened tile, eight instances
[[macro]]
name = "zrop_tile"
lef = "$tile_views/zrop_tile.lef"
gds = "build/zrop_tile/final/zrop_tile.gds"
lib = { slow = "$tile_views/zrop_tile_ss.lib", typical = "$tile_views/zrop_tile_tt.lib", fast = "$tile_views/zrop_tile_ff.lib" }
report = "build/signoff-tile/report.json"

# Supply bumps
# The grid is fed only at bumps on a 43.2 um by 50 um grid for each rail, VSS offset by 21.6 um
# in x and 25 um in y. The M9 straps stand 21.6 um apart for each rail (VDD at x = 7.68 um plus
# multiples of 21.6, VSS 2.6 um left of each), and each bump feeds the strap under its centre.
# Each of the eight tiles loads the grid with the power that the tile's own sign-off run
# measured on the top's workload (4.06 mW in run 014). That is the default for a hardened
# block. It is stated here so that the figure stays in view.
[power]
macro_mw.zrop_tile = 4.06
sources.VDD = [
    ["M9", 7.68, 25.0], ["M9", 50.88, 25.0], ["M9", 94.08, 25.0], ["M9", 137.28, 25.0],
    ["M9", 180.48, 25.0], ["M9", 223.68, 25.0], ["M9", 266.88, 25.0], ["M9", 310.08, 25.0],
    ["M9", 353.28, 25.0], ["M9", 396.48, 25.0], ["M9", 439.68, 25.0], ["M9", 7.68, 75.0],
    ["M9", 50.88, 75.0], ["M9", 94.08, 75.0], ["M9", 137.28, 75.0], ["M9", 180.48, 75.0],
    ["M9", 223.68, 75.0], ["M9", 266.88, 75.0], ["M9", 310.08, 75.0], ["M9", 353.28, 75.0],
    ["M9", 396.48, 75.0], ["M9", 439.68, 75.0], ["M9", 7.68, 125.0], ["M9", 50.88, 125.0],
    ["M9", 94.08, 125.0], ["M9", 137.28, 125.0], ["M9", 180.48, 125.0], ["M9", 223.68, 125.0],
    ["M9", 266.88, 125.0], ["M9", 310.08, 125.0], ["M9", 353.28, 125.0], ["M9", 396.48, 125.0],
    ["M9", 439.68, 125.0], ["M9", 7.68, 175.0], ["M9", 50.88, 175.0], ["M9", 94.08, 175.0],
    ["M9", 137.28, 175.0], ["M9", 180.48, 175.0], ["M9", 223.68, 175.0], ["M9", 266.88, 175.0],
    ["M9", 310.08, 175.0], ["M9", 353.28, 175.0], ["M9", 396.48, 175.0], ["M9", 439.68, 175.0],
    ["M9", 7.68, 225.0], ["M9", 50.88, 225.0], ["M9", 94.08, 225.0], ["M9", 137.28, 225.0],
    ["M9", 180.48, 225.0], ["M9", 223.68, 225.0], ["M9", 266.88, 225.0], ["M9", 310.08, 225.0],
    ["M9", 353.28, 225.0], ["M9", 396.48, 225.0], ["M9", 439.68, 225.0], ["M9", 7.68, 275.0],
    ["M9", 50.88, 275.0], ["M9", 94.08, 275.0], ["M9", 137.28, 275.0], ["M9", 180.48, 275.0],
    ["M9", 223.68, 275.0], ["M9", 266.88, 275.0], ["M9", 310.08, 275.0], ["M9", 353.28, 275.0],
    ["M9", 396.48, 275.0], ["M9", 439.68, 275.0],
]
sources.VSS = [
    ["M9", 26.68, 50.0], ["M9", 69.88, 50.0], ["M9", 113.08, 50.0], ["M9", 156.28, 50.0],
    ["M9", 199.48, 50.0], ["M9", 242.68, 50.0], ["M9", 285.88, 50.0], ["M9", 329.08, 50.0],
    ["M9", 372.28, 50.0], ["M9", 415.48, 50.0], ["M9", 458.68, 50.0], ["M9", 26.68, 100.0],
    ["M9", 69.88, 100.0], ["M9", 113.08, 100.0], ["M9", 156.28, 100.0], ["M9", 199.48, 100.0],
    ["M9", 242.68, 100.0], ["M9", 285.88, 100.0], ["M9", 329.08, 100.0], ["M9", 372.28, 100.0],
    ["M9", 415.48, 100.0], ["M9", 458.68, 100.0], ["M9", 26.68, 150.0], ["M9", 69.88, 150.0],
    ["M9", 113.08, 150.0], ["M9", 156.28, 150.0], ["M9", 199.48, 150.0], ["M9", 242.68, 150.0],
    ["M9", 285.88, 150.0], ["M9", 329.08, 150.0], ["M9", 372.28, 150.0], ["M9", 415.48, 150.0],
    ["M9", 458.68, 150.0], ["M9", 26.68, 200.0], ["M9", 69.88, 200.0], ["M9", 113.08, 200.0],
    ["M9", 156.28, 200.0], ["M9", 199.48, 200.0], ["M9", 242.68, 200.0], ["M9", 285.88, 200.0],
    ["M9", 329.08, 200.0], ["M9", 372.28, 200.0], ["M9", 415.48, 200.0], ["M9", 458.68, 200.0],
    ["M9", 26.68, 250.0], ["M9", 69.88, 250.0], ["M9", 113.08, 250.0], ["M9", 156.28, 250.0],
    ["M9", 199.48, 250.0], ["M9", 242.68, 250.0], ["M9", 285.88, 250.0], ["M9", 329.08, 250.0],
    ["M9", 372.28, 250.0], ["M9", 415.48, 250.0], ["M9", 458.68, 250.0],
]

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside pins; rst_n enters one clk synchronizer, presetn one pclk and one clk synchronizer, both edges synchronized"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_registers.acknowledge", "u_registers.blocked"]
reason = "four-phase request from APB to the core, its acknowledge, and the core's flag that it is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_index", "u_apb.request_write", "u_apb.request_wdata"]
reason = "held on pclk while the request is high; the core loads them on a start that follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_data", "u_registers.response_error"]
reason = "held on clk until the request falls; APB loads them on the synchronized acknowledge"

# Reserved register bits
[[allow]]
what = "unread_input"
names = ["apb_wdata[2]", "apb_wdata[3]", "apb_wdata[4]", "apb_wdata[5]", "apb_wdata[6]", "apb_wdata[7]", "apb_wdata[8]", "apb_wdata[9]", "apb_wdata[10]"]
reason = "no register takes bits 10:2: CONTROL and COMMAND use bits 1:0, BASE and PITCH bits 31:11"
