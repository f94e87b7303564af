# Top routing

set stage route
set previous_stage clock
set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

source $flow_dir/common/route.tcl

# Save before extraction, which drops the router's patches
save_stage $stage {def verilog}
extract_routed $build_dir/$stage.spef
report_stage $stage
