# Flat timing of the top and its tiles

# Usage: FLAT_MODE=func|shift FLAT_TILE_SPEF=TILE.spef FLAT_TOP_SPEF=TOP.spef sta -no_init -exit scripts/flat_timing.tcl
# Each mode takes a session of its own, as the SDC's port budgets allow one set per session.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "flat_timing: FAIL: $message"
  exit 1
}

# Read the settings
set tile_netlist [setting FLAT_TILE_NETLIST build/zrop_tile/final/zrop_tile.v]
set top_netlist [setting FLAT_TOP_NETLIST build/zrop/final/zrop.v]
set tile_spef [setting FLAT_TILE_SPEF build/own-checks/spef/zrop_tile.spef]
set top_spef [setting FLAT_TOP_SPEF build/own-checks/spef/zrop.spef]
set sdc [setting FLAT_SDC constraints/zrop.sdc]
set flow_sdc [setting FLAT_FLOW_SDC constraints/zrop_flow.sdc]
set mode [setting FLAT_MODE func]
set report_dir [setting FLAT_REPORTS build/own-checks/flat_timing]

# FLAT_PARASITICS=none and FLAT_CLOCKS=ideal give a look before routing or before the
# clock tree. Such a run reports its figures and then fails.
set parasitics [setting FLAT_PARASITICS spef]
set clocks [setting FLAT_CLOCKS propagated]
set tiles 8
file mkdir $report_dir

# Check the inputs
set inputs [list $tile_netlist $top_netlist $sdc $flow_sdc]
if {$parasitics eq "spef"} {
  lappend inputs $tile_spef $top_spef
} elseif {$parasitics ne "none"} {
  fail "FLAT_PARASITICS is $parasitics, not spef or none"
}
if {$clocks ni {propagated ideal}} {
  fail "FLAT_CLOCKS is $clocks, not propagated or ideal"
}
if {$mode ni {func shift}} {
  fail "FLAT_MODE is $mode, not func or shift"
}
foreach input $inputs {
  if {![file exists $input]} {
    fail "$input is missing"
  }
}

# Read both corners
# The SRAMs have a typical view only, which both corners share. The SDC derates them.
# With FLAT_LIBERTY set, the sequential cells come from the copies there, whose clock gates pass
# the clock with scan_en held at 1 (scripts/views_liberty.tcl). Without them no register behind a
# gate is clocked in shift mode.
source [file join [file dirname [info script]] cell_libraries.tcl]
foreach corner {SS FF} {
  if {[catch {cell_libraries $corner} libraries($corner)]} {
    fail $libraries($corner)
  }
  if {[info exists ::env(FLAT_LIBERTY)] && $::env(FLAT_LIBERTY) ne ""} {
    set copies {}
    foreach library $libraries($corner) {
      if {[string match *_SEQ_* [file tail $library]]} {
        set library $::env(FLAT_LIBERTY)/[file tail $library]
        if {![file exists $library]} {
          fail "$library is missing"
        }
      }
      lappend copies $library
    }
    set libraries($corner) $copies
  }
  foreach library [lrange $libraries($corner) 0 end-2] {
    read_liberty $library
  }
}
foreach library [lrange $libraries(SS) end-1 end] {
  read_liberty $library
}

# Link the top over the tile's netlist
puts "flat_timing: tile $tile_netlist, top $top_netlist"
read_verilog $tile_netlist
read_verilog $top_netlist
link_design zrop
set tile_instances [get_cells -quiet u_tile*]
if {[llength $tile_instances] != $tiles} {
  fail "found [llength $tile_instances] tile instances, not $tiles"
}
foreach instance $tile_instances {
  if {![get_property $instance is_hierarchical]} {
    fail "[get_full_name $instance] is not linked to the tile's netlist"
  }
}

# Set up the mode at both corners
set_mode $mode
foreach corner {SS FF} {
  define_scene [string tolower $corner]_$mode -mode $mode -liberty $libraries($corner)
}

# Read the parasitics of the top and of every tile copy
if {$parasitics eq "spef"} {
  puts "flat_timing: parasitics $top_spef, and $tile_spef for each tile"
  read_spef $top_spef
  foreach instance $tile_instances {
    read_spef -path [get_full_name $instance] $tile_spef
  }
  report_parasitic_annotation > $report_dir/${mode}_parasitics.txt
  set stream [open $report_dir/${mode}_parasitics.txt]
  set annotation [read $stream]
  close $stream
  if {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "flat_timing: $unannotated drivers without parasitics"
  }
} else {
  puts "flat_timing: no parasitics read, so wire delays are left out and the figures are not sign-off figures"
}

# Read the constraints once the clock trees can be timed
# The SDC sets its port budgets from the mean clock arrival, which it measures only where
# clock_tree_built is set. It also picks its mode from SIGNOFF_MODE first, so that is cleared.
if {$clocks eq "propagated"} {
  set clock_tree_built 1
} else {
  puts "flat_timing: clocks left ideal"
}
unset -nocomplain ::env(SIGNOFF_MODE)
puts "flat_timing: constraints $sdc in mode $mode"
read_sdc -mode $mode $sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Find the worst slack and the failing endpoints of one check
# Each search frees the paths of the one before, so every figure is read right after its search.
proc check_slack {label scene delay args} {
  global report_dir
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max 0 {*}$args] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  set slack none
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 {*}$args] {
    set path_slack [get_property $path slack]
    if {$slack eq "none" || $path_slack < $slack} {
      set slack $path_slack
    }
  }
  if {$slack eq "none"} {
    puts [format "flat_timing: %-22s no paths" $label]
    return {none 0}
  }
  puts [format "flat_timing: %-22s worst %9.1f ps, total %11.1f ps, %6d failing endpoints" \
    $label $slack $total $failing]
  report_checks -path_delay $delay -scenes $scene -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded -digits 1 {*}$args > $report_dir/[string map {" " _} $label].txt
  return [list $slack $failing]
}

# Report setup at SS and hold at SS and FF
set results {}
lappend results "$mode ss setup" [check_slack "$mode ss setup" ss_$mode max]
foreach corner {ss ff} {
  lappend results "$mode $corner hold" [check_slack "$mode $corner hold" ${corner}_$mode min]
}

# Report hold through the tile pins that face the SRAMs and the feeder
foreach group {ram_ fd_} {
  set pins [get_pins -quiet u_tile*/${group}*]
  if {[llength $pins] == 0} {
    fail "no tile pins match u_tile*/${group}*"
  }
  foreach corner {ss ff} {
    lappend results "$mode $corner hold $group" \
      [check_slack "$mode $corner hold $group" ${corner}_$mode min -through $pins]
  }
}

# Time scan_en with its case analysis lifted, as the flow times it
# Both modes hold scan_en constant, so no other report gives its tree a figure. This runs last,
# because the lifted case analysis opens the scan paths to every other check.
set wire_failures {}
if {$mode eq "func"} {
  set scan_enable [get_ports scan_en]
  unset_case_analysis $scan_enable
  read_sdc -mode $mode $flow_sdc
  puts "flat_timing: scan_en freed from its case analysis, with $flow_sdc"
  lappend results "func ss setup scan_en" [check_slack "func ss setup scan_en" ss_func max -from $scan_enable]
  foreach corner {ss ff} {
    lappend results "func $corner hold scan_en" \
      [check_slack "func $corner hold scan_en" ${corner}_func min -from $scan_enable]
  }

  # Hold the wire from the port to each tile to the 250 ps of the tile's budget
  # The delay runs to the first cell inside the tile, since the tile pin is not a leaf.
  set wire_limit 250.0
  set wire_worst none
  foreach instance $tile_instances {
    set name [get_full_name $instance]
    set path [find_timing_paths -path_delay max -scenes ss_func -from $scan_enable -through [get_pins $name/scan_en]]
    set wire none
    set start none
    foreach point [get_property $path points] {
      set pin_name [get_full_name [get_property $point pin]]
      if {$start eq "none"} {
        set start [get_property $point arrival]
      } elseif {[string match $name/* $pin_name]} {
        set wire [expr {[get_property $point arrival] - $start}]
        break
      }
    }
    if {$wire eq "none"} {
      lappend wire_failures "no scan_en path into $name"
      continue
    }
    puts [format "flat_timing: scan_en to %-8s %9.1f ps (%s), limit %.0f ps" $name $wire $pin_name $wire_limit]
    if {$wire_worst eq "none" || $wire > $wire_worst} {
      set wire_worst $wire
    }
    if {$wire > $wire_limit} {
      lappend wire_failures [format "scan_en to %s %.1f ps over %.0f ps" $name $wire $wire_limit]
    }
  }
  if {$wire_worst ne "none"} {
    puts [format "flat_timing: scan_en to the tiles    worst %9.1f ps, limit %.0f ps" $wire_worst $wire_limit]
  }
}

# Judge every check
set failures $wire_failures
foreach {label result} $results {
  lassign $result slack count
  if {$slack eq "none"} {
    lappend failures "$label has no paths"
  } elseif {$slack < 0} {
    lappend failures [format "%s %.1f ps" $label $slack]
  }
}
puts "flat_timing: reports in $report_dir"
if {$parasitics ne "spef"} {
  lappend failures "no parasitics"
}
if {$clocks ne "propagated"} {
  lappend failures "ideal clocks"
}
if {[llength $failures] > 0} {
  puts "flat_timing: FAIL: $mode: [join $failures {, }]"
  exit 1
}
puts "flat_timing: PASS: $mode"
