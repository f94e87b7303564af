# Timing ECO

# Time on sign-off's parasitics where they are given, else extract afresh
if {[info exists ::env(ECO_SPEF_DIR)]} {
  foreach corner $stage_corners {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
  }
} else {
  extract_routed $build_dir/${stage}_start.spef
}

# Repair on the routed layout, moving only new and resized cells
remove_fillers
global_route -start_incremental
set eco_setup_options [list -setup -setup_margin $eco_setup_margin]
if {!$eco_vt_swap} {
  lappend eco_setup_options -skip_vt_swap
}
repair_timing {*}$eco_setup_options
if {$hold_cells ne {}} {
  unset_dont_use $hold_cells
}
repair_timing -hold -hold_margin $hold_margin
if {$hold_cells ne {}} {
  set_dont_use $hold_cells
}
detailed_placement
global_route -end_incremental

# Fill again and route what changed
set fillers {}
foreach vt $vt_flavours {
  foreach cell $filler_cells {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
detailed_route -output_drc $report_dir/eco_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
