# Placement

# Registers that a port reaches through buffers and inverters alone: the
# driver of an output, the registers whose D an input feeds
proc port_registers {net direction depth} {
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set driver [$iterm isOutputSignal]
    if {($direction eq "OUTPUT") != $driver} {
      continue
    }
    if {[$master findMTerm CLK] ne "NULL"} {
      if {$driver || [[$iterm getMTerm] getName] eq "D"} {
        lappend registers $inst
      }
    } elseif {$depth > 0 && [regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] != $driver && [$other getNet] ne "NULL"
            && [[$other getNet] getSigType] eq "SIGNAL"} {
          lappend registers {*}[port_registers [$other getNet] $direction [expr {$depth - 1}]]
        }
      }
    }
  }
  return $registers
}

# Place once for the chain order
global_placement -density $place_density

# Stitch scan chains by location
set chain_flops [share_scan_flops $scan_chains]
foreach chain $scan_chains {
  lassign $chain in_port out_port clock tile
  stitch_scan_chain [dict get $chain_flops $out_port] $in_port $out_port $stitch_band_height \
    $scan_chain_end_avoid $tile
}

# Hold port registers next to their pins
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set anchored {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set matched 0
  foreach pattern $anchored_ports {
    if {[string match $pattern $port]} {
      set matched 1
    }
  }
  if {!$matched || [$bterm getNet] eq "NULL"} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set inset [expr {round($anchor_inset * [$block getDbUnitsPerMicron])}]
  foreach register [port_registers [$bterm getNet] [$bterm getIoType] 3] {
    set master [$register getMaster]
    set x [expr {[$box xCenter] - [$master getWidth] / 2}]
    set y [expr {[$box yCenter] - [$master getHeight] / 2}]
    if {[$box yMax] >= [$die yMax]} {
      set y [expr {[$core yMax] - $inset - [$master getHeight]}]
    } elseif {[$box yMin] <= [$die yMin]} {
      set y [expr {[$core yMin] + $inset}]
    } elseif {[$box xMax] >= [$die xMax]} {
      set x [expr {[$core xMax] - $inset - [$master getWidth]}]
    } else {
      set x [expr {[$core xMin] + $inset}]
    }
    $register setLocation $x $y
    $register setPlacementStatus PLACED
    lappend anchored $register
  }
}
if {$anchored ne {}} {
  detailed_placement
  foreach register $anchored {
    $register setPlacementStatus FIRM
  }
  puts "anchored [llength $anchored] port registers"
}

# Place again for timing
global_placement -timing_driven -density $place_density \
  -keep_resize_below_overflow $placement_keep_resize
foreach register $anchored {
  $register setPlacementStatus PLACED
}

# Buffer every port, since sign-off wants a buffer between each port and its logic
buffer_ports

# Repair slew, load and fanout
# The margin covers what routing adds to estimated wires, since no later step
# repairs slew on its own and the output ports' limit is tight.
estimate_parasitics -placement
repair_design -slew_margin 20

# Repair setup once
# Swaps to SLVT are left out here because the SLVT share is capped and the
# later repairs need what is left of it.
repair_timing -setup -setup_margin $repair_setup_margin -skip_vt_swap

# Legalize
detailed_placement
improve_placement
check_placement -verbose

# Check the scan enable tree
set enable_net [get_nets -of_objects [get_ports $scan_enable_port]]
puts "scan enable: [llength [get_pins -of_objects $enable_net -filter direction==input]] loads on the port net"
