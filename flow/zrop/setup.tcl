# Top setup

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/zrop/settings.tcl
source $flow_dir/common/setup.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/common/scan.tcl

# Give M8 and M9 their resistance
foreach {layer resistance} $upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}

# Router settings beyond OpenROAD's
source $::env(FLOW_HOOKS)/zrop.tcl
