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

# Find the SRAMs and the top's own instances
set scene [sta::cmd_scene]
set srams {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_memory] || [get_property $instance is_macro]} {
    lappend srams $instance
  }
}
set top_own {}
foreach instance [get_cells *] {
  if {![string match u_tile? [get_full_name $instance]]} {
    lappend top_own $instance
  }
}

proc instances_power {instances} {
  set total 0.0
  foreach instance $instances {
    set total [expr {$total + [lindex [sta::instance_power $instance $::scene] 3]}]
  }
  return $total
}

# Returns the power of each tile and of the top's own logic, with the SRAMs apart.
# The tiles are summed by OpenSTA over their hierarchical instances, and the top's
# own logic leaf by leaf, so a split that adds up to the whole confirms both.
proc level_split {groups} {
  set split [dict create]
  for {set tile 0} {$tile < 8} {incr tile} {
    dict set split u_tile$tile total [instances_power [get_cells u_tile$tile]]
    dict set split u_tile$tile srams 0.0
  }
  dict set split top total [instances_power $::top_own]
  dict set split top srams 0.0
  foreach sram $::srams {
    set owner top
    regexp {^(u_tile\d)/} [get_full_name $sram] -> owner
    dict set split $owner srams [expr {[dict get $split $owner srams] + [instances_power [list $sram]]}]
  }
  dict set split whole total [dict get $groups Total total]
  dict set split whole srams [dict get $groups Macro total]
  return $split
}

# Measure each run
set power [dict create]
set levels [dict create]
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

  # Split the run by level
  dict set levels $run [level_split $groups]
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
set status 0
if {[llength $problems] > 0} {
  puts "power_ratios: FAIL: [join $problems {, }]"
  set status 1
} else {
  puts "power_ratios: PASS"
}

# Print the split of each run
set closure_limit 0.001
set table [dict create]
set open_splits {}
foreach run $runs {
  set split [dict get $levels $run]
  set tiles_total 0.0
  set tiles_srams 0.0
  set busiest ""
  for {set tile 0} {$tile < 8} {incr tile} {
    set total [dict get $split u_tile$tile total]
    set srams [dict get $split u_tile$tile srams]
    set tiles_total [expr {$tiles_total + $total}]
    set tiles_srams [expr {$tiles_srams + $srams}]
    if {$busiest eq "" || $total > [dict get $split $busiest total]} {
      set busiest u_tile$tile
    }
    puts [format "  %s, %s, standard cells %.3f mW, SRAMs %.3f mW" $run u_tile$tile \
      [expr {1e3 * ($total - $srams)}] [expr {1e3 * $srams}]]
  }
  set top_total [dict get $split top total]
  set top_srams [dict get $split top srams]
  set whole_total [dict get $split whole total]
  set whole_srams [dict get $split whole srams]
  dict set table $run [list \
    [expr {($tiles_total - $tiles_srams) / 8.0}] [expr {$tiles_srams / 8.0}] \
    [expr {$tiles_total - $tiles_srams}] $tiles_srams \
    [expr {$top_total - $top_srams}] $top_srams \
    [dict get $power $run] $whole_srams]
  set closure [expr {($tiles_total + $top_total - $whole_total) / max(1e-12, $whole_total)}]
  set sram_closure [expr {($tiles_srams + $top_srams - $whole_srams) / max(1e-12, $whole_srams)}]
  foreach {cells srams} [lrange [dict get $table $run] 0 5] name {"one tile (mean)" "eight tiles" "top's own logic"} {
    puts [format "power_table: %s, %s, standard cells %.3f mW, SRAMs %.3f mW" $run $name \
      [expr {1e3 * $cells}] [expr {1e3 * $srams}]]
  }
  puts [format "power_table: %s, busiest tile %s, %.3f mW" $run $busiest [expr {1e3 * [dict get $split $busiest total]}]]
  puts [format "power_table: %s, whole block, standard cells %.3f mW, SRAMs %.3f mW, levels add up to within %.3f %% (SRAMs %.3f %%)" \
    $run [expr {1e3 * [dict get $power $run]}] [expr {1e3 * $whole_srams}] \
    [expr {100.0 * abs($closure)}] [expr {100.0 * abs($sram_closure)}]]
  if {abs($closure) > $closure_limit || abs($sram_closure) > $closure_limit} {
    lappend open_splits $run
  }
}

# Write the table for the documents
set table_file $power_dir/power_table.rst
file delete -force $table_file
if {[llength $open_splits] > 0} {
  puts [format "power_table: FAIL: the levels miss the whole block by more than %.1f %% in %s" \
    [expr {100.0 * $closure_limit}] [join $open_splits {, }]]
  exit 1
}

proc milliwatts {watts} {
  return [format %.3f [expr {1e3 * $watts}]]
}

proc percent {ratio limit} {
  set text [format %.1f%% [expr {100.0 * $ratio}]]
  if {$limit ne "" && $ratio > $limit} {
    append text " (missed)"
  }
  return $text
}

set rows {}
foreach name {"One tile (mean)" "Eight tiles" "Top's own logic" "Whole block"} level {0 1 2 3} {
  set row [list $name]
  foreach run $runs {
    foreach index [list [expr {2 * $level}] [expr {2 * $level + 1}]] {
      lappend row [milliwatts [lindex [dict get $table $run] $index]]
    }
  }
  set full_cells [lindex [dict get $table workload] [expr {2 * $level}]]
  set idle_limit_here [expr {$level == 3 ? $idle_limit : ""}]
  set quarter_limit_here [expr {$level == 3 ? $quarter_limit : ""}]
  foreach run {idle quarter} limit [list $idle_limit_here $quarter_limit_here] {
    set cells [lindex [dict get $table $run] [expr {2 * $level}]]
    lappend row [percent [expr {$cells / max(1e-12, $full_cells)}] $limit]
  }
  lappend rows $row
}

# Size the columns to the widest entry, spanned headings included
set spans {{"Power (mW)" 1} {Idle 2} {"Quarter rate" 2} {"Full load" 2} {"Idle / full" 1} {"Quarter / full" 1}}
set headings [list Level Cells "SRAMs, est." Cells "SRAMs, est." Cells "SRAMs, est." \
  [format "limit %.0f%%" [expr {100.0 * $idle_limit}]] [format "limit %.0f%%" [expr {100.0 * $quarter_limit}]]]
set widths {}
foreach heading $headings {
  lappend widths [string length $heading]
}
foreach row $rows {
  set column 0
  foreach entry $row {
    lset widths $column [expr {max([lindex $widths $column], [string length $entry])}]
    incr column
  }
}
set column 0
foreach span $spans {
  lassign $span text count
  set last [expr {$column + $count - 1}]
  set room [expr {2 * ($count - 1)}]
  foreach width [lrange $widths $column $last] {
    incr room $width
  }
  if {[string length $text] > $room} {
    lset widths $last [expr {[lindex $widths $last] + [string length $text] - $room}]
  }
  incr column $count
}

proc table_line {cells widths} {
  set line ""
  foreach cell $cells width $widths {
    append line [format "%-*s  " $width $cell]
  }
  return [string trimright $line]
}

proc rule {character widths} {
  set cells {}
  foreach width $widths {
    lappend cells [string repeat $character $width]
  }
  return [table_line $cells $widths]
}

# Lay out the spanned heading and its underline
set span_cells {}
set span_rules {}
set span_widths {}
set column 0
foreach span $spans {
  lassign $span text count
  set width [expr {2 * ($count - 1)}]
  foreach each [lrange $widths $column [expr {$column + $count - 1}]] {
    incr width $each
  }
  lappend span_cells $text
  lappend span_rules [string repeat - $width]
  lappend span_widths $width
  incr column $count
}

set parasitics "without parasitics, so wires count only their pin loads"
if {$spef_top ne ""} {
  set parasitics "with the parasitics extracted from the layouts"
}
set busiest_power 0.0
foreach tile {0 1 2 3 4 5 6 7} {
  set total [dict get $levels workload u_tile$tile total]
  if {$total > $busiest_power} {
    set busiest_power $total
    set busiest u_tile$tile
  }
}

set stream [open $table_file w]
puts $stream ".. Generated by scripts/power_ratios.tcl from the idle, quarter and workload runs"
puts $stream ""
puts $stream [rule = $widths]
puts $stream [table_line $span_cells $span_widths]
puts $stream [table_line $span_rules $span_widths]
puts $stream [table_line $headings $widths]
puts $stream [rule = $widths]
foreach row $rows {
  puts $stream [table_line $row $widths]
}
puts $stream [rule = $widths]
puts $stream ""
set note "Power is given for the typical corner, $parasitics. The SRAMs have a typical view only,\
  so their figures are estimates. One tile is the mean of the eight, and the busiest at full load\
  is ``$busiest`` at [milliwatts $busiest_power] mW. The ratios compare standard cells, and the\
  limits apply to the whole block."
set line ""
foreach word [regexp -all -inline {\S+} $note] {
  if {$line ne "" && [string length "$line $word"] > 78} {
    puts $stream $line
    set line $word
  } elseif {$line eq ""} {
    set line $word
  } else {
    append line " $word"
  }
}
puts $stream $line
close $stream
puts "power_table: wrote $table_file"
exit $status
