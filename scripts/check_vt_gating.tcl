# Threshold mix and clock gating

# Usage: CHECK_TOP=zrop CHECK_NETLISTS="TILE.v TOP.v" sta -no_init -exit scripts/check_vt_gating.tcl
#        CHECK_TOP=zrop_tile CHECK_DEF=LEVEL.def openroad -no_init -exit scripts/check_vt_gating.tcl

# Limits of the specification
set slvt_limit_pct 28.0
set gated_limit_pct 90.0

# Stop at a check that can't run
proc fail {message} {
  puts "check_vt_gating: FAIL: $message"
  exit 1
}

# Read the settings
if {![info exists ::env(CHECK_TOP)] || $::env(CHECK_TOP) eq ""} {
  fail "CHECK_TOP is not set"
}
set top $::env(CHECK_TOP)
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}

# Read the slow corner of every threshold flavour
source [file join [file dirname [info script]] cell_libraries.tcl]
if {[catch {cell_libraries SS} libraries]} {
  fail $libraries
}
puts "check_vt_gating: reading [llength $libraries] Liberty files"
foreach library $libraries {
  read_liberty $library
}

# Read the design
if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
  if {[info commands read_def] eq ""} {
    fail "a DEF needs openroad, not sta"
  }
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram7_128x64.lef
  read_lef $platform_dir/lef/fakeram_256x128.lef
  foreach lef [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : {}}] {
    read_lef $lef
  }
  if {![file exists $::env(CHECK_DEF)]} {
    fail "DEF $::env(CHECK_DEF) is missing"
  }
  puts "check_vt_gating: reading $::env(CHECK_DEF)"
  read_def $::env(CHECK_DEF)
} else {
  if {![info exists ::env(CHECK_NETLISTS)] || $::env(CHECK_NETLISTS) eq ""} {
    fail "neither CHECK_NETLISTS nor CHECK_DEF is set"
  }
  foreach netlist $::env(CHECK_NETLISTS) {
    if {![file exists $netlist]} {
      fail "netlist $netlist is missing"
    }
    puts "check_vt_gating: reading $netlist"
    read_verilog $netlist
  }
  link_design $top
}

# Sort the instances into counted cells, macros and physical cells
# Fill, tap and decap cells have no function, so they are left out like the SRAMs. A block
# read only as an abstract stops the check, because its cells would go uncounted.
set physical_patterns {TAPCELL* FILLER* FILLERxp5* DECAP*}
set counted {}
set macro_count 0
set physical_count 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set kind [get_property $cell ref_name]
  if {[get_property $cell is_macro] || [get_property $cell is_memory] || [string match fakeram* $kind]} {
    incr macro_count
    continue
  }
  set physical 0
  foreach pattern $physical_patterns {
    if {[string match $pattern $kind]} {
      set physical 1
    }
  }
  if {$physical} {
    incr physical_count
    continue
  }
  if {[get_property $cell liberty_cell] eq "NULL" || ![string match *_ASAP7_75t_* $kind]} {
    fail "[get_full_name $cell] ($kind) is not a standard cell of the kit; read its netlist, not an abstract"
  }
  lappend counted $cell
}
puts "check_vt_gating: [llength $counted] standard cells, $macro_count macros and $physical_count fill, tap and decap cells left out"
if {[llength $counted] == 0} {
  fail "no standard cells found"
}

# Name the level of a cell by its first hierarchical instance
proc level_of {cell} {
  set path [split [get_full_name $cell] /]
  if {[llength $path] == 1} {
    return "$::top (own cells)"
  }
  set parent [get_cells [lindex $path 0]]
  return "[get_property $parent ref_name] (all copies)"
}

# Count threshold flavours
set figures [dict create]
foreach cell $counted {
  set level [level_of $cell]
  dict incr figures "$level cells"
  if {[string match *_SL [get_property $cell ref_name]]} {
    dict incr figures "$level slvt"
  }
}

# Follow a clock pin back through buffers and inverters to its source
# The answer is cached by net, because thousands of flops share each gated clock.
array set net_source {}
proc clock_source {pin} {
  global net_source
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return unconnected
  }
  set key [get_full_name $net]
  if {[info exists net_source($key)]} {
    return $net_source($key)
  }
  set source port
  foreach load_or_driver [get_pins -of_objects $net] {
    if {[get_property $load_or_driver direction] ne "output"} {
      continue
    }
    set driver [get_cells -of_objects $load_or_driver]
    if {[get_property $driver is_hierarchical]} {
      continue
    }
    set kind [get_property $driver ref_name]
    if {[get_property $driver is_clock_gate] || [string match ICG* $kind]} {
      set source gate
    } elseif {[get_property $driver is_buffer] || [get_property $driver is_inverter]} {
      set inputs [get_pins -of_objects $driver -filter "direction==input"]
      set source [clock_source [lindex $inputs 0]]
    } else {
      set source "cell $kind"
    }
  }
  set net_source($key) $source
  return $source
}

# Count flops behind clock gates
puts "check_vt_gating: tracing flop clocks"
set ungated_examples {}
foreach flop [all_registers -edge_triggered -cells] {
  if {[get_property $flop is_macro] || [get_property $flop is_memory] \
        || [string match fakeram* [get_property $flop ref_name]]} {
    continue
  }
  set level [level_of $flop]
  dict incr figures "$level flops"
  set clock_pins [get_pins -of_objects $flop -filter "is_register_clock==1"]
  if {[llength $clock_pins] != 1} {
    fail "[get_full_name $flop] has [llength $clock_pins] clock pins"
  }
  set source [clock_source [lindex $clock_pins 0]]
  if {$source eq "gate"} {
    dict incr figures "$level gated"
  } elseif {[llength $ungated_examples] < 5} {
    lappend ungated_examples "[get_full_name $flop] (clock from $source)"
  }
}

# Report each level, with every copy of a block counted
set levels {}
dict for {key value} $figures {
  set level [join [lrange $key 0 end-1]]
  if {$level ni $levels} {
    lappend levels $level
  }
}
set total [dict create cells 0 slvt 0 flops 0 gated 0]
foreach level [lsort $levels] {
  foreach item {cells slvt flops gated} {
    set count [expr {[dict exists $figures "$level $item"] ? [dict get $figures "$level $item"] : 0}]
    set $item $count
    dict incr total $item $count
  }
  puts [format "check_vt_gating: %-28s cells %7d  SLVT %6d (%5.1f %%)  flops %6d  gated %6d (%5.1f %%)" \
    $level $cells $slvt [expr {100.0 * $slvt / max($cells, 1)}] \
    $flops $gated [expr {100.0 * $gated / max($flops, 1)}]]
}
foreach example $ungated_examples {
  puts "check_vt_gating: ungated, e.g. $example"
}

# Judge the whole design against the specification's limits
set slvt_pct [expr {100.0 * [dict get $total slvt] / [dict get $total cells]}]
if {[dict get $total flops] == 0} {
  fail "no flops found"
}
set gated_pct [expr {100.0 * [dict get $total gated] / [dict get $total flops]}]
puts [format "slvt_pct %.2f" $slvt_pct]
puts [format "gated_flops_pct %.2f" $gated_pct]
puts [format "check_vt_gating: %s SLVT share %.2f %% of %d cells (limit %.0f %%)" \
  $top $slvt_pct [dict get $total cells] $slvt_limit_pct]
puts [format "check_vt_gating: %s flops behind clock gates %.2f %% of %d (limit %.0f %%)" \
  $top $gated_pct [dict get $total flops] $gated_limit_pct]

set problems {}
if {$slvt_pct > $slvt_limit_pct} {
  lappend problems [format "SLVT share %.2f %% is above %.0f %%" $slvt_pct $slvt_limit_pct]
}
if {$gated_pct < $gated_limit_pct} {
  lappend problems [format "gated flops %.2f %% is below %.0f %%" $gated_pct $gated_limit_pct]
}
if {[llength $problems] > 0} {
  puts "check_vt_gating: FAIL: [join $problems {, }]"
  exit 1
}
puts "check_vt_gating: PASS"
