# Stage procedures

proc design_figures {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set core_area [expr {[$core dx] / $unit * [$core dy] / $unit}]
  set figures [dict create cells 0 slvt 0 taps 0 buffers 0 flops 0 macros 0 \
    cell_area 0.0 tap_area 0.0 macro_area 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / $unit * [$master getHeight] / $unit}]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr figures macros
      dict set figures macro_area [expr {[dict get $figures macro_area] + $area}]
    } elseif {[string match TAPCELL* $name]} {
      dict incr figures taps
      dict set figures tap_area [expr {[dict get $figures tap_area] + $area}]
    } elseif {![string match FILLER* $name] && ![string match DECAP* $name]} {
      dict incr figures cells
      dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
      if {[regexp {^(BUF|HB)} $name]} {
        dict incr figures buffers
      }
      if {[regexp {^(DFF|SDF)} $name]} {
        dict incr figures flops
      }
      if {[string match *_ASAP7_75t_SL $name]} {
        dict incr figures slvt
      }
    }
  }
  dict set figures core_area $core_area
  dict set figures slvt_pct [expr {100.0 * [dict get $figures slvt] / max(1, [dict get $figures cells])}]
  set used [expr {[dict get $figures cell_area] + [dict get $figures tap_area] \
    + [dict get $figures macro_area]}]
  dict set figures utilization [expr {100.0 * $used / $core_area}]
  return $figures
}

proc report_stage {stage} {
  global report_dir
  set figures [design_figures]
  set slack [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set lines {}
  lappend lines "stage $stage"
  dict for {key value} $figures {
    if {[string is double -strict $value] && ![string is integer -strict $value]} {
      set value [format %.2f $value]
    }
    lappend lines "$key $value"
  }
  lappend lines [format "worst_setup_slack_ps %.1f" [sta::time_sta_ui $slack]]
  lappend lines [format "total_negative_slack_ps %.1f" [sta::time_sta_ui $tns]]
  lappend lines [format "worst_hold_slack_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  set report [open $report_dir/$stage.figures w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/$stage.paths
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/$stage.limits
}

# Extracts the routed wires and hands them to the timer, which sees none
# until their SPEF is read
proc extract_routed {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# Writes the stage's database, and a DEF and netlist for other tools
proc save_stage {stage {views {}}} {
  global build_dir
  if {"def" in $views} {
    write_def $build_dir/$stage.def
  }
  if {"verilog" in $views} {
    write_verilog $build_dir/$stage.v
  }
  write_db $build_dir/$stage.odb
}
