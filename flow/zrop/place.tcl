# Top placement

set stage place
set previous_stage floorplan
source [file join [file dirname [info script]] setup.tcl]

source $flow_dir/common/place.tcl

estimate_parasitics -placement
report_stage $stage
save_stage $stage {def verilog}
