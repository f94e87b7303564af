# Hand-off parasitics

source [file join [file dirname [info script]] views_setup.tcl]
set_thread_count $::env(THREADS)

# Read the routed level
read_views_lefs
read_def $::env(VIEWS_DEF)

# Give the cuts the kit's resistance
# Without it every via extracts as a short. set_layer_rc takes its units from a
# Liberty file, so one is read first.
read_liberty [lindex [cell_libraries TT] 0]
source $platform_dir/setRC.tcl

# Extract at the rules' only corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(VIEWS_SPEF)
puts "views_spef: wrote $::env(VIEWS_SPEF)"
