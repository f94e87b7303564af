# Tile floorplan

set stage floorplan
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/pins.tcl

# Outline and rows
lassign $die_area die_x0 die_y0 die_x1 die_y1
set core_area [list [expr {$die_x0 + $core_margin}] [expr {$die_y0 + $core_margin}] \
  [expr {$die_x1 - $core_margin}] [expr {$die_y1 - $core_margin}]]
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

# Swap flops for scan flops and open every clock gate in shift
swap_scan_flops $scan_flop_map $scan_enable_port
connect_clock_gate_enables $scan_enable_port

# Place taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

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
    -offset [dict get $strap offset] -extend_to_boundary
}
foreach {layers cut_pitch} $power_connects {
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid core -layers $layers
  } else {
    add_pdn_connect -grid core -layers $layers -cut_pitch $cut_pitch
  }
}
pdngen

# Place pins on the spine edge
constrain_pin_groups $pin_groups
place_pins -hor_layers M4 -ver_layers $pin_layers

report_stage $stage
save_stage $stage
