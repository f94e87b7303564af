# Scan chain lengths

# Usage: SCAN_TOP=zrop SCAN_NETLISTS="TILE.v TOP.v" SCAN_CHAINS=FILE sta -no_init -exit scripts/scan_chains.tcl

proc fail {message} {
  puts "scan_chains: FAIL: $message"
  exit 1
}

foreach name {SCAN_TOP SCAN_NETLISTS SCAN_CHAINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set top $::env(SCAN_TOP)

# Read the cells and the design
source [file join [file dirname [info script]] cell_libraries.tcl]
if {[catch {cell_libraries SS} libraries]} {
  fail $libraries
}
foreach library $libraries {
  read_liberty $library
}
foreach netlist $::env(SCAN_NETLISTS) {
  if {![file exists $netlist]} {
    fail "netlist $netlist is missing"
  }
  puts "scan_chains: reading $netlist"
  read_verilog $netlist
}
link_design $top

# Follow a clock pin back through buffers, inverters and clock gates to its port
array set net_port {}
proc clock_port {pin} {
  global net_port
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return none
  }
  set key [get_full_name $net]
  if {[info exists net_port($key)]} {
    return $net_port($key)
  }
  set port none
  foreach outside [get_ports -quiet -of_objects $net] {
    set port [get_full_name $outside]
  }
  foreach driver_pin [get_pins -of_objects $net] {
    if {[get_property $driver_pin direction] ne "output"} {
      continue
    }
    set driver [get_cells -of_objects $driver_pin]
    if {[get_property $driver is_hierarchical]} {
      continue
    }
    if {[string match ICG* [get_property $driver ref_name]]} {
      set port [clock_port [get_pins [get_full_name $driver]/CLK]]
    } elseif {[get_property $driver is_buffer] || [get_property $driver is_inverter]} {
      set port [clock_port [lindex [get_pins -of_objects $driver -filter "direction==input"] 0]]
    }
  }
  set net_port($key) $port
  return $port
}

# Read each tile chain's share of top flops from the layout settings
# Chain 2+k runs through tile k and then through as many top clk flops as the settings give it.
set shares [dict create]
if {$top ne "zrop_tile"} {
  set settings_file [file join [file dirname [info script]] .. flow $top settings.tcl]
  set settings_channel [open $settings_file]
  set settings [read $settings_channel]
  close $settings_channel
  if {![regexp {\nset scan_chains \{(.*?)\n\}} $settings -> chain_list]} {
    fail "no scan_chains in $settings_file"
  }
  foreach chain $chain_list {
    lassign $chain in_port out_port clock tile share
    if {$tile eq ""} {
      continue
    }
    if {![regexp {^scan_out\[(\d+)\]$} $out_port -> index] || ![string is integer -strict $share]} {
      fail "cannot read the chain $chain in $settings_file"
    }
    dict set shares $index $share
    puts "scan_chains: chain $index runs through $tile, then $share top flops"
  }
}

# Sort the flops into chains
# A tile has one chain. At the top, chain 1 holds the pclk flops and tile k's flops start chain
# 2+k. The top's clk flops are shared out as the settings say, chain 0 taking the rest. The
# lengths are counted, not traced along the chain, so that a chain which skips or repeats a flop
# shows in the shift simulation.
set lengths [dict create]
set tile_lengths [dict create]
set unscanned {}
foreach flop [all_registers -edge_triggered -cells] {
  set kind [get_property $flop ref_name]
  if {[string match fakeram* $kind]} {
    continue
  }
  if {![string match SDF* $kind]} {
    lappend unscanned [get_full_name $flop]
    continue
  }
  set path [split [get_full_name $flop] /]
  if {$top eq "zrop_tile"} {
    set chain 0
  } elseif {[llength $path] > 1 && [regexp {^u_tile([0-7])$} [lindex $path 0] -> tile]} {
    set chain [expr {2 + $tile}]
    dict incr tile_lengths $chain
  } else {
    set port [clock_port [get_pins [get_full_name $flop]/CLK]]
    switch -- $port {
      clk { set chain 0 }
      pclk { set chain 1 }
      default { fail "[get_full_name $flop] is clocked from $port, so it belongs to no chain" }
    }
  }
  dict incr lengths $chain
}
if {[llength $unscanned] > 0} {
  fail "[llength $unscanned] flops have no scan input, e.g. [lindex $unscanned 0]"
}
dict for {chain share} $shares {
  set clk_left [expr {[dict exists $lengths 0] ? [dict get $lengths 0] : 0}]
  if {$clk_left < $share} {
    fail "only $clk_left top clk flops are left for the $share of chain $chain"
  }
  dict incr lengths 0 -$share
  dict incr lengths $chain $share
}

# Write one line per chain, "chain INDEX LENGTH", and one per tile chain, "tile INDEX LENGTH"
set chain_count [expr {$top eq "zrop_tile" ? 1 : 10}]
set chain_file [open $::env(SCAN_CHAINS) w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {[dict exists $lengths $chain] ? [dict get $lengths $chain] : 0}]
  puts $chain_file "chain $chain $length"
  puts "scan_chains: chain $chain holds $length scan flops"
  if {[dict exists $shares $chain]} {
    set tile_length [expr {[dict exists $tile_lengths $chain] ? [dict get $tile_lengths $chain] : 0}]
    puts $chain_file "tile $chain $tile_length"
    puts "scan_chains: chain $chain leaves its tile after $tile_length scan flops"
  }
}
close $chain_file
