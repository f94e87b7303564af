# Top timing mend

set stage mend
set previous_stage eco
set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

foreach corner $stage_corners {
  read_spef -corner $corner $build_dir/eco.spef
}

# Hold buffers on the paths that miss setup
# Hold repair before routing sized its buffers on estimated wires. On the routed
# top some end up on paths that miss setup, mostly on the trunk behind
# zcull_ready. That trunk feeds skid registers that are short of setup at SS and
# report registers that are short of hold at FF, so a buffer on it serves the
# one and breaks the other.
proc late_hold_buffers {} {
  set late {}
  foreach cell [get_cells hold*] {
    set name [get_name $cell]
    if {[string match BUF* [get_property $cell ref_name]]
        && [get_property [get_pins $name/Y] slack_max] < 0} {
      lappend late $name
    }
  }
  return $late
}

# Swap them to SLVT
# The SLVT cell of the same size keeps the footprint and the wires, and gives
# back part of the delay.
set swapped 0
foreach name [late_hold_buffers] {
  set cell [get_cells $name]
  if {[regexp {^(BUF\w+_ASAP7_75t_)(L|R)$} [get_property $cell ref_name] -> base]} {
    replace_cell $cell ${base}SL
    incr swapped
  }
}
puts "mend: $swapped hold buffers swapped to SLVT"

# Repairs with the paths short of setup left alone
# Hold repair works with every net of a path within the guard of setup left
# alone, so that it can delay only the last net before a register that needs
# hold, where the register's own setup slack pays for it. It aims 8 ps past
# zero, because on those registers sign-off read hold at FF 4 ps worse than the
# flow, and setup at SS 16 ps better (run 036). Setup repair then runs with hold
# met and the same nets left alone, so that its own hold guard can't put a
# buffer on a trunk, and hold repair runs once more for the paths that setup
# repair sped up.
remove_fillers
global_route -start_incremental

set setup_guard 25
set mend_hold_margin 8
set guarded {}
foreach path [find_timing_paths -path_delay max -slack_max $setup_guard \
                -group_path_count 5000 -endpoint_path_count 1] {
  set pins {}
  foreach point [get_property $path points] {
    lappend pins [get_property $point pin]
  }
  foreach pin [lrange $pins 0 end-1] {
    if {[get_property $pin direction] eq "output"} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict set guarded [get_full_name $net] $net
      }
    }
  }
  set last [get_nets -quiet -of_objects [lindex $pins end]]
  if {$last ne ""} {
    dict unset guarded [get_full_name $last]
  }
}
set guarded_nets [dict values $guarded]
puts "mend: [llength $guarded_nets] nets on paths within $setup_guard ps of setup kept from hold repair"
if {[llength $guarded_nets] > 0} {
  set_dont_touch $guarded_nets
}

# Aim hold from zcull_ready at the flat design's port reference
# The flat timing check counts the port budgets from the mean clock arrival of
# the top and the tiles together, which at FF lies before the top's own. On
# the registers behind zcull_ready it read hold 8 ps worse than sign-off (run
# 037), so these repairs see the input that much earlier, and the port's own
# budget comes back before the layout is saved.
set_input_delay {*}$core -min [expr {-$zcull_hold_offset}] $zcull_in
if {$hold_cells ne {}} {
  unset_dont_use $hold_cells
}
repair_timing -hold -hold_margin $mend_hold_margin
repair_timing -setup -setup_margin $eco_setup_margin

repair_timing -hold -hold_margin $mend_hold_margin
if {$hold_cells ne {}} {
  set_dont_use $hold_cells
}
if {[llength $guarded_nets] > 0} {
  unset_dont_touch $guarded_nets
}

# Delay zcull_ready at the registers that repair left short
# The repair can't reach some report registers, because the select net that
# feeds their last gate is kept from it and their data pins have no setup
# slack to spare. A delay cell in front of that gate's pin on the path delays
# the paths from zcull_ready alone, where the pin's own setup slack allows.
set inserted 0
foreach round {1 2 3} {
  set pins {}
  foreach path [find_timing_paths -from $zcull_in -path_delay min \
                  -slack_max $mend_hold_margin -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property [lindex [get_property $path points] end-2] pin]
    if {[get_property $pin direction] eq "input"
        && [get_property $pin slack_max] > $zcull_delay_setup} {
      dict set pins [get_full_name $pin] $pin
    }
  }
  if {[dict size $pins] == 0} {
    break
  }
  foreach pin [dict values $pins] {
    insert_buffer -buffer_cell $zcull_delay_cell -load_pins [list $pin] -buffer_name zcull_hold
    incr inserted
  }
}
puts "mend: $inserted delay cells in front of gates behind zcull_ready"
set_input_delay {*}$core -min 0 $zcull_in
detailed_placement
global_route -end_incremental

set fillers {}
foreach vt $vt_flavours {
  foreach cell $filler_cells {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
detailed_route -output_drc $report_dir/mend_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

# Save before extraction, which drops the router's patches
save_stage $stage {def verilog}
extract_routed $build_dir/$stage.spef
report_stage $stage
