# Top floorplan

set stage floorplan
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/pins.tcl

# Outline and rows
lassign $die_area die_x0 die_y0 die_x1 die_y1
set core_x0 [expr {$die_x0 + $core_margin}]
set core_area [list $core_x0 [expr {$die_y0 + $core_margin}] \
  [expr {$die_x1 - $core_margin}] [expr {$die_y1 - $core_margin}]]
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

# Place the tiles, south row mirrored so that every pin edge faces the spine
set cache_y [expr {($spine_y0 + $spine_y1 - $cache_height) / 2.0}]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$tile_x0 + $column * $tile_pitch}]
  place_macro -macro_name u_tile$column -location [list $x $north_row_y] -orientation R0
  place_macro -macro_name u_tile[expr {$column + 4}] -location [list $x $south_row_y] \
    -orientation MX

  # Place the column's caches back to back under the tile's ram_ pins
  set center [expr {$x + $tile_cache_column}]
  place_macro -macro_name u_cache$column.u_ram \
    -location [list [expr {$center - $cache_width}] $cache_y] \
    -orientation $north_cache_orientation
  place_macro -macro_name u_cache[expr {$column + 4}].u_ram \
    -location [list $center $cache_y] -orientation $south_cache_orientation
}

# Place the plane buffer at the west end of the spine
lassign $plane_rams low_ram high_ram
place_macro -macro_name $low_ram -orientation $plane_ram_orientation \
  -location [list $core_x0 [expr {$spine_middle - $plane_ram_height - $macro_halo / 2.0}]]
place_macro -macro_name $high_ram -orientation $plane_ram_orientation \
  -location [list $core_x0 [expr {$spine_middle + $macro_halo / 2.0}]]

# Fix the macros
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Keep cells out of the channels between tiles
for {set column 0} {$column < 3} {incr column} {
  set x0 [expr {$tile_x0 + $column * $tile_pitch + $tile_width}]
  set x1 [expr {$tile_x0 + ($column + 1) * $tile_pitch}]
  foreach y [list $south_row_y $north_row_y] {
    create_blockage -region [list $x0 $y $x1 [expr {$y + $tile_height}]] -soft
  }
}

# Swap flops for scan flops and open every clock gate in shift
swap_scan_flops $scan_flop_map $scan_enable_port
connect_clock_gate_enables $scan_enable_port

# Place taps, with rows cut around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Build the power grid
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
dict for {layer strap} $power_straps {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
    -offset [dict get $strap offset]
}
foreach {layers cut_pitch} $power_connects {
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid core -layers $layers
  } else {
    add_pdn_connect -grid core -layers $layers -cut_pitch $cut_pitch
  }
}

# Join the tiles' M6 pins from M7, and the caches' M4 pins from M5
define_pdn_grid -name tile -voltage_domains CORE -macro -cells zrop_tile
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
set ram_halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
define_pdn_grid -name cache_ram -voltage_domains CORE -macro -cells $cache_ram_cell \
  -halo $ram_halo
add_pdn_connect -grid cache_ram -layers {M4 M5}

# Cross the plane buffer's M4 pins with its own M5 straps
define_pdn_grid -name plane_ram -voltage_domains CORE -macro -cells $plane_ram_cell \
  -halo $ram_halo
dict for {layer strap} $plane_ram_straps {
  add_pdn_stripe -grid plane_ram -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
    -offset [dict get $strap offset]
}
add_pdn_connect -grid plane_ram -layers {M4 M5}
add_pdn_connect -grid plane_ram -layers {M5 M6}
pdngen

# Place pins by interface and edge
constrain_pin_groups $pin_groups
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

report_stage $stage
save_stage $stage def
