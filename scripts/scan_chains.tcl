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

# Sort the flops into chains
# A tile has one chain. At the top, chain 0 holds the top's clk flops, chain 1 its pclk flops
# and chain 2+k the flops of tile k. The lengths are counted, not traced along the chain, so
# that a chain which skips or repeats a flop shows in the shift simulation.
set lengths [dict create]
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

# Write one line per chain, "chain INDEX LENGTH"
set chain_count [expr {$top eq "zrop_tile" ? 1 : 10}]
set chain_file [open $::env(SCAN_CHAINS) w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {[dict exists $lengths $chain] ? [dict get $lengths $chain] : 0}]
  puts $chain_file "chain $chain $length"
  puts "scan_chains: chain $chain holds $length scan flops"
}
close $chain_file
