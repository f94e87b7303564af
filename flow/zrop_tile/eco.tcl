# Tile timing ECO

set stage eco
set previous_stage route
set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

source $flow_dir/common/eco.tcl

# Save before extraction, which drops the router's patches
save_stage $stage {def verilog}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage $stage
