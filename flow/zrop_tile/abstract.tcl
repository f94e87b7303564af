# Tile views

# Views are timed without drivers at the inputs, since a driving cell on clk
# would be counted into every arc. Each corner's view is written in a session
# of its own, because with several corners loaded the fast view takes the
# slow clock-to-output.
set stage abstract
set previous_stage $::env(VIEW_STAGE)
set view_corner $::env(VIEW_CORNER)
set stage_corners [list $view_corner]
set views 1
set ::clock_tree_built [expr {$previous_stage in {clock route}}]
source [file join [file dirname [info script]] setup.tcl]

set view_dir $::env(TILE_VIEWS)
file mkdir $view_dir
if {$previous_stage eq "route"} {
  extract_routed $build_dir/abstract_$view_corner.spef
} else {
  estimate_parasitics -placement
}

# Timing view
set tag [string tolower [dict get $corner_tags $view_corner]]
write_timing_model -corner $view_corner $view_dir/${design}_$tag.lib

# Abstract and mean clock arrival, from the slow session only
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  if {$::clock_tree_built} {
    set arrival [open $view_dir/${design}_clock.txt w]
    puts $arrival [format "mean_clock_arrival_ps %.1f" [mean_clock_arrival clk slow]]
    close $arrival
  }
}
