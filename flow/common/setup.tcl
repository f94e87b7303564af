# Session setup

set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $thread_count

# Corners
if {![info exists stage_corners]} {
  set stage_corners {slow}
}
define_corners {*}$stage_corners
set corner_tags {slow SS fast FF typical TT}

# Technology and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}

# Liberty for each corner
foreach corner $stage_corners {
  set tag [dict get $corner_tags $corner]
  foreach vt $vt_flavours {
    set lib_dir $platform_dir/lib/NLDM
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  foreach lib [dict get $macro_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# Design
if {$stage eq "floorplan"} {
  read_verilog $::env(FLOW_NETLIST)
  link_design $design
} else {
  read_db $build_dir/$previous_stage.odb
}

# Constraints and wires
set mode func
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
foreach port $free_ports {
  unset_case_analysis [get_ports $port]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
if {$stage ne "floorplan"} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
}
