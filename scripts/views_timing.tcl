# Hand-off timing view and abstract

source [file join [file dirname [info script]] views_setup.tcl]
set design $::env(VIEWS_DESIGN)
set corner $::env(VIEWS_CORNER)
set view_dir $::env(VIEWS_DIR)
set_thread_count $::env(THREADS)

# Read the final database at one corner
read_views_lefs
read_views_libraries $corner
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# Read the flow's constraints without drivers
# views leaves out set_driving_cell, which write_timing_model would count into
# every arc. scan_en is freed, as the flow frees it to close its tree, so that
# the view times it too.
unset -nocomplain ::env(SIGNOFF_MODE)
set views 1
set mode func
set ::clock_tree_built 1
foreach sdc $::env(VIEWS_SDC) {
  read_sdc $sdc
}
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# Read the wires again, since the SDC's loads came after them
read_spef $::env(VIEWS_SPEF)

# Write the view, and the abstract from the slow session
set view $view_dir/${design}_[string tolower $corner].lib
write_timing_model $view
puts "views_timing: wrote $view"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  puts "views_timing: wrote $view_dir/$design.lef"
}
