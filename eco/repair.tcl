# ECO timing repair

set stage eco_repair
set previous_stage eco_route
set stage_corners {slow fast}
set ::clock_tree_built 1
source flow/zrop/setup.tcl
source eco/stage.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)
read_spef $build_dir/eco_route.spef

# Hold every start cell, so that repair sizes and buffers the new logic only
set channel [open $eco_dir/added.tsv]
set added [dict create]
foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
  dict set added [lindex [split $line \t] 0] 1
}
close $channel
set masters_before [dict create]
set insts_before [dict create]
foreach inst [$block getInsts] {
  dict set insts_before [$inst getName] 1
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Keep the start cells' places, which repair must not change
set start_places [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $added [$inst getName]] && [$inst isPlaced]} {
    dict set start_places [$inst getName] [$inst getLocation]
  }
}

# Repair slew and load, then setup and hold
global_route -start_incremental
take_out_fill
set_dont_touch [get_cells *]
unset_dont_touch [get_cells [dict keys $added]]
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
if {$hold_cells ne {}} {
  unset_dont_use $hold_cells
}
repair_timing -hold -hold_margin $hold_margin

# Repair hold on the new scan links too, which shift mode times
set_case_analysis 1 [get_ports $scan_enable_port]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_enable_port]
if {$hold_cells ne {}} {
  set_dont_use $hold_cells
}

# Legalize the repair's cells with every other cell locked
set repaired {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $insts_before $name]} {
    lappend repaired $inst
  } elseif {![dict exists $added $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend resized [list $name [dict get $masters_before $name] [[$inst getMaster] getName]]
  }
}
set movable [concat $repaired [lmap entry $resized {$block findInst [lindex $entry 0]}]]
lock_except $movable
detailed_placement
unlock_all

# Put back any start cell that repair shifted, and legalize around it
set shifted {}
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne $place} {
    lappend shifted $name
    $inst setLocation {*}$place
  }
}
if {[llength $shifted] > 0} {
  puts "eco: [llength $shifted] start cells put back in place: [lrange $shifted 0 4]"
  lock_except $movable
  detailed_placement
  unlock_all
}
lassign [put_back_fill [lmap inst [concat $movable [lmap name [dict keys $added] {$block findInst $name}]] {$inst getBBox}]] fill_removed fill_added
puts "eco: repair added [llength $repaired] cells and resized [llength $resized]"

# Route what the repair changed
# Repair takes the wires off every net that it changes, and incremental
# global routing guides those nets again.
global_route -end_incremental
global_connect
detailed_route -output_drc $report_dir/eco_repair_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
check_routed_nets

# Record the repair
set file [open $eco_dir/repaired.tsv w]
puts $file "# instance\tcell"
foreach inst $repaired {
  puts $file "[$inst getName]\t[[$inst getMaster] getName]"
}
close $file
set file [open $eco_dir/repair_removed.tsv w]
puts $file "# instance\tcell\treason"
foreach entry $fill_removed {
  puts $file [join $entry \t]
}
close $file
set file [open $eco_dir/repair.figures w]
puts $file "cells_added [llength $repaired]\ncells_resized [llength $resized]\nfill_removed [llength $fill_removed]\nfill_added $fill_added"
close $file
set file [open $eco_dir/resized.tsv w]
puts $file "# instance\told cell\tnew cell"
foreach entry $resized {
  puts $file [join $entry \t]
}
close $file

save_stage $stage {def verilog}
extract_routed $build_dir/$stage.spef
report_stage $stage
