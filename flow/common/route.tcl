# Routing

# Route globally
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $report_dir/congestion.rpt

# Repair on the global routes
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $repair_setup_margin -skip_vt_swap
if {$hold_cells ne {}} {
  unset_dont_use $hold_cells
}
repair_timing -hold -hold_margin $hold_margin
if {$hold_cells ne {}} {
  set_dont_use $hold_cells
}
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Fill the rows before detailed routing, since decaps placed later can break
# the spacing to wires already drawn
set fillers {}
foreach vt $vt_flavours {
  foreach cell $filler_cells {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose

# Route in detail
detailed_route -output_drc $report_dir/route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
