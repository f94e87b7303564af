# Tile setup

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/zrop_tile/settings.tcl
source $flow_dir/common/setup.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/common/scan.tcl
