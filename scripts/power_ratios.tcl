# Power at idle and quarter rate against full load

# Usage, after tools/run_power_activity.sh: sta -no_init -exit scripts/power_ratios.tcl

package require json

# Limits of the specification, and the runs they compare
set idle_limit 0.15
set quarter_limit 0.40
set annotated_minimum 0.95
set runs {idle quarter workload}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "power_ratios: FAIL: $message"
  exit 1
}

# Read the settings
set power_dir [setting POWER_DIR build/own-checks/power]
set sdc [setting POWER_SDC constraints/zrop.sdc]
set scope [setting POWER_SCOPE zrop_tb/dut]

# Read the windows that the activity runs recorded
set windows_file $power_dir/windows.txt
if {![file exists $windows_file]} {
  fail "$windows_file is missing; run tools/run_power_activity.sh first"
}
set windows [dict create]
set stream [open $windows_file]
while {[gets $stream line] >= 0} {
  if {[llength $line] == 5} {
    dict set windows [lindex $line 0] [lrange $line 1 end]
  }
}
close $stream
foreach run $runs {
  if {![dict exists $windows $run]} {
    fail "no activity recorded for the $run run"
  }
  if {![file exists $power_dir/$run.saif]} {
    fail "$power_dir/$run.saif is missing"
  }
}

# Read the typical corner and the simulated netlists
source [file join [file dirname [info script]] cell_libraries.tcl]
if {[catch {cell_libraries TT} libraries]} {
  fail $libraries
}
foreach library $libraries {
  read_liberty $library
}
foreach netlist [list $power_dir/netlists/zrop_tile.v $power_dir/netlists/zrop.v] {
  if {![file exists $netlist]} {
    fail "$netlist is missing"
  }
  read_verilog $netlist
}
link_design zrop
unset -nocomplain ::env(SIGNOFF_MODE)
set mode func
read_sdc $sdc

# Read parasitics where the layout has them, the tile's for every u_tileK
set spef_top [setting POWER_SPEF_TOP ""]
set spef_tile [setting POWER_SPEF_TILE ""]
if {$spef_top ne "" || $spef_tile ne ""} {
  foreach spef [list $spef_top $spef_tile] {
    if {![file exists $spef]} {
      fail "parasitics $spef are missing"
    }
  }
  read_spef $spef_top
  for {set tile 0} {$tile < 8} {incr tile} {
    read_spef -path u_tile$tile $spef_tile
  }
  puts "power_ratios: parasitics from $spef_top and $spef_tile"
} else {
  puts "power_ratios: no parasitics, so wires count only their pin loads"
}

# Measure each run
set power [dict create]
foreach run $runs {
  lassign [dict get $windows $run] start_ns end_ns rtl_errors netlist_errors
  puts "power_ratios: $run, window $start_ns to $end_ns ns"
  read_saif -scope $scope $power_dir/$run.saif

  # Check that the activity reached the cells
  set annotation_file $power_dir/$run.annotation
  report_activity_annotation > $annotation_file
  set stream [open $annotation_file]
  set annotation [read $stream]
  close $stream
  set annotated 0
  set unannotated 0
  regexp -line {^saif\s+(\d+)} $annotation -> annotated
  regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated
  set share [expr {double($annotated) / max(1, $annotated + $unannotated)}]
  puts [format "power_ratios: %s, %d pins annotated, %d not (%.1f %%)" $run $annotated $unannotated \
    [expr {100.0 * $share}]]
  if {$share < $annotated_minimum} {
    fail [format "only %.1f %% of the pins have activity from %s under scope %s" \
      [expr {100.0 * $share}] $run.saif $scope]
  }

  # Add up the groups of standard cells
  # Standard cells are the sequential, combinational and clock groups, so the SRAMs stay out.
  set report_file $power_dir/$run.power.json
  report_power -format json -digits 6 > $report_file
  set stream [open $report_file]
  set groups [json::json2dict [read $stream]]
  close $stream
  set cells 0.0
  foreach group {Sequential Combinational Clock} {
    set cells [expr {$cells + [dict get $groups $group total]}]
  }
  set macros [dict get $groups Macro total]
  dict set power $run $cells
  puts [format "power_ratios: %s, standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), SRAMs %.3f mW" \
    $run [expr {1e3 * $cells}] [expr {1e3 * [dict get $groups Sequential total]}] \
    [expr {1e3 * [dict get $groups Combinational total]}] [expr {1e3 * [dict get $groups Clock total]}] \
    [expr {1e3 * $macros}]]
}

# Compare with full load
set full [dict get $power workload]
if {$full <= 0.0} {
  fail "full load shows no power"
}
set idle_ratio [expr {[dict get $power idle] / $full}]
set quarter_ratio [expr {[dict get $power quarter] / $full}]
foreach run $runs {
  puts [format "power_%s_mw %.3f" $run [expr {1e3 * [dict get $power $run]}]]
}
puts [format "power_idle_pct %.1f" [expr {100.0 * $idle_ratio}]]
puts [format "power_quarter_pct %.1f" [expr {100.0 * $quarter_ratio}]]
puts [format "power_ratios: idle / full load %.1f %% (limit %.0f %%), quarter / full load %.1f %% (limit %.0f %%)" \
  [expr {100.0 * $idle_ratio}] [expr {100.0 * $idle_limit}] \
  [expr {100.0 * $quarter_ratio}] [expr {100.0 * $quarter_limit}]]

# Judge
set problems {}
if {$idle_ratio > $idle_limit} {
  lappend problems [format "idle is %.1f %% of full load" [expr {100.0 * $idle_ratio}]]
}
if {$quarter_ratio > $quarter_limit} {
  lappend problems [format "quarter rate is %.1f %% of full load" [expr {100.0 * $quarter_ratio}]]
}
foreach run $runs {
  lassign [dict get $windows $run] start_ns end_ns rtl_errors netlist_errors
  if {$rtl_errors > 0 || $netlist_errors > 0} {
    lappend problems "the $run run had $rtl_errors testbench errors on the RTL and $netlist_errors on the netlist"
  }
}
if {[llength $problems] > 0} {
  puts "power_ratios: FAIL: [join $problems {, }]"
  exit 1
}
puts "power_ratios: PASS"
