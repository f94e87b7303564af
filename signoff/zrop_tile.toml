# zrop_tile sign-off

include = "signoff/zrop_tile.limits.toml"
design = "designs/zrop_tile.json"

[files]
synth = "build/zrop_tile/synth/synth.v"
def = "build/zrop_tile/final/zrop_tile.def"
gds = "build/zrop_tile/final/zrop_tile.gds"

# Port budgets
# Every tile port is a register, so the split of each crossing path between the top and the
# tile is the project's own; constraints/zrop_tile.sdc derives it. ram_ goes first because
# its budgets are looser than the others'.
[[timing.port]]
name = "ram_*"
input_ns = [0.1, 0.3]
output_ns = [0.0, 0.25]

[[timing.port]]
name = "*"
input_ns = [0.02, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Modes
[[mode]]
name = "func"
sdc = ["constraints/zrop_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zrop_tile.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chain is stitched after placement; scan_out is tied low in the RTL"

# Reserved plane bits
[[allow]]
what = "unread_input"
names = ["fd_plane[125]", "fd_plane[126]", "fd_plane[127]"]
reason = "bits 127:125 of the plane word are reserved (Interface, Plane word), and the tile reads none of them"

# Power window
# Power is taken over the workload's all-hit stretch, between the figures that the testbench
# prints, so that the warm-up of misses doesn't dilute the full load.
[power]
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# SRAMs of the top's testbench, in which the tile is tested as u_tile0
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]
