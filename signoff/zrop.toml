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
# The grid is fed only at bumps: 16 um pads on a 50 um grid for each rail, VSS offset by
# 25 um in x and y. Each pad feeds the two M9 straps of its rail that run under it, 5 um
# either side of its centre, so VDD straps lie at x = 10k um and VSS straps at x = 10k + 5 um.
# The tiles take no macro_mw: each of the eight instances loads the grid with the power that
# the tile's own sign-off run measured on the top's workload, the default for a hardened block.
[power]
sources.VDD = [
    ["M9", 20.0, 25.0], ["M9", 30.0, 25.0], ["M9", 70.0, 25.0], ["M9", 80.0, 25.0],
    ["M9", 120.0, 25.0], ["M9", 130.0, 25.0], ["M9", 170.0, 25.0], ["M9", 180.0, 25.0],
    ["M9", 220.0, 25.0], ["M9", 230.0, 25.0], ["M9", 270.0, 25.0], ["M9", 280.0, 25.0],
    ["M9", 320.0, 25.0], ["M9", 330.0, 25.0], ["M9", 370.0, 25.0], ["M9", 380.0, 25.0],
    ["M9", 420.0, 25.0], ["M9", 430.0, 25.0], ["M9", 20.0, 75.0], ["M9", 30.0, 75.0],
    ["M9", 70.0, 75.0], ["M9", 80.0, 75.0], ["M9", 120.0, 75.0], ["M9", 130.0, 75.0],
    ["M9", 170.0, 75.0], ["M9", 180.0, 75.0], ["M9", 220.0, 75.0], ["M9", 230.0, 75.0],
    ["M9", 270.0, 75.0], ["M9", 280.0, 75.0], ["M9", 320.0, 75.0], ["M9", 330.0, 75.0],
    ["M9", 370.0, 75.0], ["M9", 380.0, 75.0], ["M9", 420.0, 75.0], ["M9", 430.0, 75.0],
    ["M9", 20.0, 125.0], ["M9", 30.0, 125.0], ["M9", 70.0, 125.0], ["M9", 80.0, 125.0],
    ["M9", 120.0, 125.0], ["M9", 130.0, 125.0], ["M9", 170.0, 125.0], ["M9", 180.0, 125.0],
    ["M9", 220.0, 125.0], ["M9", 230.0, 125.0], ["M9", 270.0, 125.0], ["M9", 280.0, 125.0],
    ["M9", 320.0, 125.0], ["M9", 330.0, 125.0], ["M9", 370.0, 125.0], ["M9", 380.0, 125.0],
    ["M9", 420.0, 125.0], ["M9", 430.0, 125.0], ["M9", 20.0, 175.0], ["M9", 30.0, 175.0],
    ["M9", 70.0, 175.0], ["M9", 80.0, 175.0], ["M9", 120.0, 175.0], ["M9", 130.0, 175.0],
    ["M9", 170.0, 175.0], ["M9", 180.0, 175.0], ["M9", 220.0, 175.0], ["M9", 230.0, 175.0],
    ["M9", 270.0, 175.0], ["M9", 280.0, 175.0], ["M9", 320.0, 175.0], ["M9", 330.0, 175.0],
    ["M9", 370.0, 175.0], ["M9", 380.0, 175.0], ["M9", 420.0, 175.0], ["M9", 430.0, 175.0],
    ["M9", 20.0, 225.0], ["M9", 30.0, 225.0], ["M9", 70.0, 225.0], ["M9", 80.0, 225.0],
    ["M9", 120.0, 225.0], ["M9", 130.0, 225.0], ["M9", 170.0, 225.0], ["M9", 180.0, 225.0],
    ["M9", 220.0, 225.0], ["M9", 230.0, 225.0], ["M9", 270.0, 225.0], ["M9", 280.0, 225.0],
    ["M9", 320.0, 225.0], ["M9", 330.0, 225.0], ["M9", 370.0, 225.0], ["M9", 380.0, 225.0],
    ["M9", 420.0, 225.0], ["M9", 430.0, 225.0],
]
sources.VSS = [
    ["M9", 45.0, 50.0], ["M9", 55.0, 50.0], ["M9", 95.0, 50.0], ["M9", 105.0, 50.0],
    ["M9", 145.0, 50.0], ["M9", 155.0, 50.0], ["M9", 195.0, 50.0], ["M9", 205.0, 50.0],
    ["M9", 245.0, 50.0], ["M9", 255.0, 50.0], ["M9", 295.0, 50.0], ["M9", 305.0, 50.0],
    ["M9", 345.0, 50.0], ["M9", 355.0, 50.0], ["M9", 395.0, 50.0], ["M9", 405.0, 50.0],
    ["M9", 45.0, 100.0], ["M9", 55.0, 100.0], ["M9", 95.0, 100.0], ["M9", 105.0, 100.0],
    ["M9", 145.0, 100.0], ["M9", 155.0, 100.0], ["M9", 195.0, 100.0], ["M9", 205.0, 100.0],
    ["M9", 245.0, 100.0], ["M9", 255.0, 100.0], ["M9", 295.0, 100.0], ["M9", 305.0, 100.0],
    ["M9", 345.0, 100.0], ["M9", 355.0, 100.0], ["M9", 395.0, 100.0], ["M9", 405.0, 100.0],
    ["M9", 45.0, 150.0], ["M9", 55.0, 150.0], ["M9", 95.0, 150.0], ["M9", 105.0, 150.0],
    ["M9", 145.0, 150.0], ["M9", 155.0, 150.0], ["M9", 195.0, 150.0], ["M9", 205.0, 150.0],
    ["M9", 245.0, 150.0], ["M9", 255.0, 150.0], ["M9", 295.0, 150.0], ["M9", 305.0, 150.0],
    ["M9", 345.0, 150.0], ["M9", 355.0, 150.0], ["M9", 395.0, 150.0], ["M9", 405.0, 150.0],
    ["M9", 45.0, 200.0], ["M9", 55.0, 200.0], ["M9", 95.0, 200.0], ["M9", 105.0, 200.0],
    ["M9", 145.0, 200.0], ["M9", 155.0, 200.0], ["M9", 195.0, 200.0], ["M9", 205.0, 200.0],
    ["M9", 245.0, 200.0], ["M9", 255.0, 200.0], ["M9", 295.0, 200.0], ["M9", 305.0, 200.0],
    ["M9", 345.0, 200.0], ["M9", 355.0, 200.0], ["M9", 395.0, 200.0], ["M9", 405.0, 200.0],
    ["M9", 45.0, 250.0], ["M9", 55.0, 250.0], ["M9", 95.0, 250.0], ["M9", 105.0, 250.0],
    ["M9", 145.0, 250.0], ["M9", 155.0, 250.0], ["M9", 195.0, 250.0], ["M9", 205.0, 250.0],
    ["M9", 245.0, 250.0], ["M9", 255.0, 250.0], ["M9", 295.0, 250.0], ["M9", 305.0, 250.0],
    ["M9", 345.0, 250.0], ["M9", 355.0, 250.0], ["M9", 395.0, 250.0], ["M9", 405.0, 250.0],
]

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside pins; rst_n enters one clk synchronizer, presetn one pclk and one clk synchronizer, both edges synchronized"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in shift the synchronizer flops take their scan inputs, so the raw resets reach them only through the deselected data input"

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
