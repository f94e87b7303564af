# Top settings

# Setup
set design zrop
set thread_count 4
set vt_flavours {L R SL}
# Clock gates stay at ICGx1 and ICGx2, so that the tree is buffered behind a gate
# rather than loading the trunk with a large gate's clock pin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
# Hold repair may take the delay cells, which the pattern above leaves out.
# One of them stands for two or three buffers on a short path.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set tile_views $::env(TILE_VIEWS)
set macro_lefs [list \
  $::env(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $::env(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
  $tile_views/zrop_tile.lef]
set sram_libs [list \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib]
set macro_libs [dict create \
  slow [concat $sram_libs $tile_views/zrop_tile_ss.lib] \
  fast [concat $sram_libs $tile_views/zrop_tile_ff.lib]]
set clock_wire_layer M5
# scan_en is freed from its case analysis, so that the flow closes its tree
# at the functional period from the port's 300 ps, to the top's scan flops
# and clock gates and to each tile's pin, whose view holds the tile's 550 ps.
# Sign-off's modes hold it at 0 or 1.
set free_ports {scan_en}
# M8 and M9 carry no resistance in the platform, which stops drop analysis
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Floorplan
# The core holds the area that run 025 placed (cells, taps, SRAMs and tiles)
# at 52 % and 1.6:1. The die then snaps outwards to four sites across and two
# rows up.
set placed_area 73028
set target_utilization 0.52
set aspect_ratio 1.6
set core_margin 1.08
set core_width [expr {sqrt($placed_area / $target_utilization * $aspect_ratio)}]
set core_height [expr {$placed_area / $target_utilization / $core_width}]
set die_width [format %.3f [expr {ceil(($core_width + 2 * $core_margin) / 0.216) * 0.216}]]
set die_height [format %.3f [expr {ceil(($core_height + 2 * $core_margin) / 0.54) * 0.54}]]
set die_area [list 0 0 $die_width $die_height]
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 20
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set macro_halo 2.16

# Tile rows: tile k of the north row stands above tile k+4 of the south row,
# both rows centred across the die. x and y are the lower left corners of the
# placed outlines.
set tile_width 95.04
set tile_height 68.04
set tile_pitch 103.68
set tile_x0 [format %.3f [expr {round(($die_width - 3 * $tile_pitch - $tile_width) / 0.432) * 0.216}]]
set south_row_y 14.04
set north_row_y [format %.3f [expr {$die_height - $south_row_y - $tile_height}]]
set tile_cache_column 47.52

# Spine: cache k below tile k's pin edge, two caches back to back in each
# column. The north-row cache is flipped so its read pins face its tile.
set spine_y0 [expr {$south_row_y + $tile_height}]
set spine_y1 $north_row_y
set spine_middle [expr {($spine_y0 + $spine_y1) / 2.0}]
set cache_height 84.0
set cache_width 16.72
set north_cache_orientation MX
set south_cache_orientation MY
set plane_rams {u_plane.u_ram_lo u_plane.u_ram_hi}
set plane_ram_height 21.6
set plane_ram_orientation MY

set power_pin_layer M9
# M8 and M9 carry no signals, so their straps stand a sixth of the bump pitch
# apart. Every bump then lands on an M9 strap of its rail, with the VSS strap's
# right edge and the VDD strap's left edge 0.8 um from the bump centres. M8 is
# offset so that a strap of the same rail runs within 1.1 um of every bump row
# up to y = 300 um, and stays under the kit's maximum width of 2 um.
set power_straps {
  M5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
  M7 {width 0.544 spacing 0.128 pitch 10.8 offset 2.0}
  M8 {width 1.8 spacing 1.8 pitch 7.2 offset 4.82}
  M9 {width 2.0 spacing 1.0 pitch 7.2 offset 3.8}
}
# The cut pitches keep the stacked vias of M6-M7 and M8-M9 at the spacing
# that the rule deck wants, which pdngen's default arrays break.
set power_connects {
  {M1 M2} {} {M2 M5} {} {M5 M6} {} {M6 M7} 0.078 {M7 M8} {} {M8 M9} 0.114
}
# The plane buffer SRAMs draw three times the current per area of the caches,
# so they get M5 straps of their own over their M4 pins, joined to the core's M6.
set plane_ram_cell fakeram7_128x64
set cache_ram_cell fakeram_256x128
set plane_ram_straps {
  M5 {width 0.216 spacing 0.096 pitch 2.16 offset 0.6}
}

set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}
# The clock enters the left edge level with the middle of the spine, the
# quad ports either side of it. scan_ sits over the middle of the tile pins,
# so that scan_en reaches the farthest tile within 370 um.
set die_middle [expr {$die_width / 2.0}]
set pin_groups [list \
  quad_      {quad_valid quad_ready quad_slot* quad_func* quad_load quad_qx* quad_qy* quad_cov*} \
             left [expr {$spine_y0 + 3.16}] [expr {$spine_middle - 1.84}] \
  clk        {clk} left [expr {$spine_middle - 1.04}] [expr {$spine_middle + 0.96}] \
  quad_plane {quad_plane*} left [expr {$spine_middle + 1.66}] [expr {$spine_y1 - 2.84}] \
  res_       {res_*} right [expr {$spine_y0 + 3.16}] [expr {$spine_y1 - 2.84}] \
  mem_       {mem_*} bottom 4.0 [expr {$die_width - 4.288}] \
  zcull_     {zcull_*} top [expr {$die_middle - 174.144}] [expr {$die_middle - 54.144}] \
  apb_       {apb_* pclk presetn rst_n} top [expr {$die_middle - 48.144}] [expr {$die_middle - 2.144}] \
  scan_      {scan_*} top [expr {$die_middle + 5.856}] [expr {$die_middle + 37.856}]]

set scan_enable_port scan_en
# Each tile's chain runs on through 1,190 clk flops close to its scan_out,
# which makes 4,124 flops with the tile's 2,934. Chain 0 keeps the other 4,126.
# The top's flops must follow the tile, because one ahead of it would drive a
# tile input that the RTL drives from the port.
set scan_chains {
  {scan_in[0] scan_out[0] clk}
  {scan_in[1] scan_out[1] pclk}
  {scan_in[2] scan_out[2] clk u_tile0 1190}
  {scan_in[3] scan_out[3] clk u_tile1 1190}
  {scan_in[4] scan_out[4] clk u_tile2 1190}
  {scan_in[5] scan_out[5] clk u_tile3 1190}
  {scan_in[6] scan_out[6] clk u_tile4 1190}
  {scan_in[7] scan_out[7] clk u_tile5 1190}
  {scan_in[8] scan_out[8] clk u_tile6 1190}
  {scan_in[9] scan_out[9] clk u_tile7 1190}
}
set scan_chain_end_avoid {*_sync.stage1*}
set scan_flop_map {
  DFFHQNx1 SDFHx1 same
  DFFHQNx2 SDFHx2 same
  DFFHQNx3 SDFHx3 same
  DFFHQx4  SDFHx4 inverted
}

# Place
# Registers behind these ports are held next to their pins while timing drives
# the placement, so that the north band keeps the zcull_ and APB registers and
# the synchronizers. Regions would do the same, but they keep every other cell
# out of their boxes, the inverters between a register and its pin and the
# tree's buffers too. The mem_ registers are left to the placer: held in the
# south band, they drew the eviction buffer's words after them and filled the
# channel between tiles 5 and 6 beyond what it can route.
set anchored_ports {zcull_* apb_* rst_n presetn}
set anchor_inset 1.0
set place_density 0.6
# The timing-driven placement sizes and buffers only for its own estimates,
# and keeps none of it. Kept, its buffers were a third of the top's cells.
set placement_keep_resize 0
set stitch_band_height 5.4
set repair_setup_margin 0

# Clock
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
set hold_margin 10
# SRAM clock pins lead the registers that drive them by about their hold
# time. Each early pin gets a buffer of its own on a tap of the tree.
set sram_cells fakeram*
set sram_clock_lead 50
set early_clock_buffer BUFx4_ASAP7_75t_L
set early_buffer_delay 15
set early_rounds 6
set early_damping 0.6
set early_tap_radius 150
set early_tap_cell BUFx12f_ASAP7_75t_L
set early_wire_delay 0.25

# Route
set routing_adjustment 0.25
set filler_cells {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}

# Eco
# The repair aims 35 ps past zero, because sign-off's timing of the routed top
# differed from the flow's by up to 11 ps on single paths, and on the smaller
# outline of run 025 the zcull_ready paths ended 10 ps short of the flow's
# own figure at a 20 ps aim. It may swap
# thresholds, since SLVT stays near 14% against the cap of 28%.
set eco_setup_margin 35
set eco_vt_swap 1

# Mend
# Hold from zcull_ready is repaired as if the input came this much earlier,
# for the flat timing check (flow/zrop/mend.tcl). With the mend's 8 ps it
# aims 18 ps past the flow's zero, about 14 ps in sign-off's figures and
# 6 ps in the flat check's.
set zcull_hold_offset 10
# Where repair left hold from zcull_ready short, the mend puts this buffer in
# front of the last gate, about 9 ps at FF and 19 ps at SS on those pins, if
# the pin keeps this much setup slack (the flow reads 16 ps less there than
# sign-off).
set zcull_delay_cell BUFx2_ASAP7_75t_L
set zcull_delay_setup 30

# Checks
set utilization_tolerance 1.5
