# Placement

# Place once for the chain order
global_placement -density $place_density

# Stitch scan chains by location
foreach chain $scan_chains {
  lassign $chain in_port out_port clock
  stitch_scan_chain [scan_chain_flops $clock] $in_port $out_port $stitch_band_height \
    $scan_chain_end_avoid
}

# Place again for timing
global_placement -timing_driven -density $place_density

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design

# Repair setup once
# Swaps to SLVT are left out here because the SLVT share is capped and the
# later repairs need what is left of it.
repair_timing -setup -setup_margin $repair_setup_margin -skip_vt_swap

# Legalize
detailed_placement
improve_placement
check_placement -verbose

# Check the scan enable tree
set enable_net [get_nets -of_objects [get_ports $scan_enable_port]]
puts "scan enable: [llength [get_pins -of_objects $enable_net -filter direction==input]] loads on the port net"
