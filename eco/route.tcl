# ECO routing

set stage eco_route
set previous_stage eco_logic
set stage_corners {slow fast}
set ::clock_tree_built 1
source flow/zrop/setup.tcl
source eco/stage.tcl

set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)

# Take the wires off every net whose pins changed
set channel [open $eco_dir/touched_nets.txt]
set touched [split [string trim [read $channel]] \n]
close $channel
set cleared 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco: wires of $cleared touched nets taken off, [llength $touched] nets to route"

# Route the touched nets, leaving the others' wires in place
# Incremental global routing sees only changes made in its own session, so
# nets edited by the logic step would get no guides. A whole global route
# guides every net, and the router then wires only the nets without wires.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $report_dir/eco_congestion.rpt
detailed_route -output_drc $report_dir/eco_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
global_connect
check_routed_nets

# Save before extraction, which drops the router's patches
save_stage $stage {def verilog}
extract_routed $build_dir/$stage.spef
report_stage $stage
