# Tile clock tree

set stage clock
set previous_stage place
set stage_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

source $flow_dir/common/clock.tcl

# Repair setup, then hold at the fast corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin -skip_vt_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage $stage
report_clock_skew > $report_dir/$stage.skew
save_stage $stage {def verilog}
