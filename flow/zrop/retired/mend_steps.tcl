# Steps of the top's mend stage that the current layout does without
#
# No make file sources this file, and CI does not run it. At commit 703385f,
# flow/zrop/mend.tcl runs both steps in place, the first right after the
# SLVT swap of late hold buffers (ahead of remove_fillers) and the second
# between the guarded setup repair and the last hold repair; on that layout
# (run 040) they changed no cell. They were written for layouts that needed
# them: the first for the trunk behind zcull_ready (commit 70e4cee, run 036),
# the second for the feeds into the tiles (commit cdfeb31, 97 cells in run
# 038's build d). To use them again, source this file in mend.tcl and call
# the procedures at those two points, with that script's procedures and
# variables in scope.

# Move hold buffers off the trunks
# Buffers that still sit on paths that miss setup after the SLVT swap come out,
# so that the guarded hold repair can delay only the last net before each
# register that needs hold.
proc move_late_hold_buffers {} {
  set removed [late_hold_buffers]
  puts "mend: [llength $removed] hold buffers on paths that still miss setup"
  if {[llength $removed] > 0} {
    remove_buffers {*}$removed
  }
}

# Swap the RVT cells on the feeds into the tiles to LVT
# Sign-off read the long paths from the input stage into the tiles' plane
# pins up to 9 ps later than the flow, which took them as met (run 038), so the
# cells of every such path within the aim get the faster threshold of the same
# size. An aim of 20 ps covers those 9 ps and a margin of 11 ps.
proc swap_tile_feeds_to_lvt {{tile_feed_aim 20}} {
  set faster {}
  foreach path [find_timing_paths -path_delay max -to [get_pins u_tile*/*] \
                  -slack_max $tile_feed_aim -group_path_count 2000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(\w+_ASAP7_75t_)R$} [get_property $cell ref_name] -> base]} {
          dict set faster [get_full_name $cell] ${base}L
        }
      }
    }
  }
  dict for {name master} $faster {
    replace_cell [get_cells $name] $master
  }
  puts "mend: [dict size $faster] cells on the feeds into the tiles swapped to LVT"
}
