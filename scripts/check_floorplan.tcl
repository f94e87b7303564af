# Floorplan and scan check

# Run as: openroad -no_init -exit scripts/check_floorplan.tcl with CHECK_LEVEL
# (zrop_tile or zrop), CHECK_DEF (a placed DEF) and, for the top, TILE_VIEWS.
# Holds the layout to the level's flow settings and routing limits, and exits
# 1 on the first group of checks that fails.
set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
set platform_dir $::env(PLATFORM_DIR)
if {![info exists ::env(TILE_VIEWS)]} {
  set ::env(TILE_VIEWS) build/zrop_tile/views
}
source flow/$level/settings.tcl
source flow/common/stage.tcl

set failures 0
proc fail {check message} {
  global failures
  incr failures
  puts "FAIL $check: $message"
}
proc pass {check message} {
  puts "ok   $check: $message"
}

# Read the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
puts "check_floorplan: $level from $def_file"

# Outline
set die_um [list [expr {[$die xMin] / $unit}] [expr {[$die yMin] / $unit}] \
  [expr {[$die xMax] / $unit}] [expr {[$die yMax] / $unit}]]
set outline_ok 1
foreach measured $die_um wanted $die_area {
  if {abs($measured - $wanted) > 0.001} {
    set outline_ok 0
  }
}
if {$outline_ok} {
  pass outline "die $die_um"
} else {
  fail outline "die $die_um, settings give $die_area"
}

# Utilization of the placed design, macros and taps included
set figures [design_figures]
set utilization [dict get $figures utilization]
set target [expr {100.0 * $target_utilization}]
if {abs($utilization - $target) <= $utilization_tolerance} {
  pass utilization [format "%.2f %% (target %.0f +- %.1f)" $utilization $target $utilization_tolerance]
} else {
  fail utilization [format "%.2f %% (target %.0f +- %.1f)" $utilization $target $utilization_tolerance]
}

# Every instance placed, and standard cells inside the core and clear of macro halos
set core [$block getCoreArea]
set halo [expr {round([expr {[info exists macro_halo] ? $macro_halo : 0}] * $unit)}]
set macro_boxes {}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$inst getName] [expr {[$box xMin] - $halo}] \
      [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set outside 0
set in_halo 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
  foreach macro $macro_boxes {
    lassign $macro name x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr in_halo
      break
    }
  }
}
if {$unplaced == 0 && $outside == 0 && $in_halo == 0} {
  pass keepouts "all placed, none outside the core or within [expr {$halo / $unit}] um of a macro"
} else {
  fail keepouts "$unplaced unplaced, $outside outside the core, $in_halo within a macro halo"
}

# Pin sides and stretches
proc pin_edge {bterm die} {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMin] <= [$die yMin]} {
      return [list bottom [$box xCenter]]
    } elseif {[$box yMax] >= [$die yMax]} {
      return [list top [$box xCenter]]
    } elseif {[$box xMin] <= [$die xMin]} {
      return [list left [$box yCenter]]
    } elseif {[$box xMax] >= [$die xMax]} {
      return [list right [$box yCenter]]
    }
  }
  return [list none 0]
}
set misplaced {}
set counted 0
foreach {group patterns edge from to} $pin_groups {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set member 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set member 1
      }
    }
    if {!$member} {
      continue
    }
    incr counted
    lassign [pin_edge $bterm $die] side position
    set position [expr {$position / $unit}]
    if {$side ne $edge || $position < $from || $position > $to} {
      lappend misplaced "$name on $side at [format %.2f $position]"
    }
  }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$misplaced eq {} && $counted == $signal_ports} {
  pass pins "$counted ports on their edges and stretches"
} else {
  fail pins "[llength $misplaced] misplaced ([join [lrange $misplaced 0 4] {, }]), $counted of $signal_ports ports in groups"
}

# Macro positions and orientations of the top
if {$level eq "zrop"} {
  set wrong {}
  set cache_y [expr {($spine_y0 + $spine_y1 - $cache_height) / 2.0}]
  for {set column 0} {$column < 4} {incr column} {
    set x [expr {$tile_x0 + $column * $tile_pitch}]
    foreach tile [list $column [expr {$column + 4}]] row_y [list $north_row_y $south_row_y] \
        orientation {R0 MX} {
      set inst [$block findInst u_tile$tile]
      set box [$inst getBBox]
      if {[$inst getOrient] ne $orientation
          || abs([$box xMin] / $unit - $x) > 0.5 || abs([$box yMin] / $unit - $row_y) > 0.5} {
        lappend wrong "u_tile$tile [$inst getOrient] at [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}]"
      }
    }

    # A cache sits in its tile's column with its read pins at the end nearest the tile
    foreach cache [list $column [expr {$column + 4}]] allowed {{MX R180} {R0 MY}} near {top bottom} {
      set inst [$block findInst u_cache$cache.u_ram]
      set box [$inst getBBox]
      set read_box [[$inst findITerm rd_out\[0\]] getBBox]
      set read_y [expr {([$read_box yMin] + [$read_box yMax]) / 2}]
      set read_end [expr {2 * $read_y > [$box yMin] + [$box yMax] ? "top" : "bottom"}]
      set tile_box [[$block findInst u_tile$column] getBBox]
      if {[$inst getOrient] ni $allowed || $read_end ne $near
          || [$box xMin] < [$tile_box xMin] || [$box xMax] > [$tile_box xMax]
          || [$box yMin] < round($spine_y0 * $unit) || [$box yMax] > round($spine_y1 * $unit)} {
        lappend wrong "u_cache$cache.u_ram [$inst getOrient] read pins at the $read_end"
      }
    }
  }
  set west_column [[$block findInst u_cache0.u_ram] getBBox]
  foreach name $plane_rams {
    set box [[$block findInst $name] getBBox]
    if {[$box xMax] > [$west_column xMin]
        || [$box yMin] < round($spine_y0 * $unit) || [$box yMax] > round($spine_y1 * $unit)} {
      lappend wrong "$name not at the west end of the spine"
    }
  }
  set channel_ok 1
  for {set column 0} {$column < 3} {incr column} {
    set right [[[$block findInst u_tile$column] getBBox] xMax]
    set left [[[$block findInst u_tile[expr {$column + 1}]] getBBox] xMin]
    if {($left - $right) / $unit > 10.0} {
      set channel_ok 0
      lappend wrong "channel after u_tile$column is [expr {($left - $right) / $unit}] um"
    }
  }
  if {$wrong eq {}} {
    pass macros "tiles, caches and plane buffer in place and turned as planned"
  } else {
    fail macros [join $wrong {; }]
  }
}

# Scan chains: follow each from its input through SI and QN, past repeaters

# A repeater has one signal input and one output, and inverts when named so
proc repeater_kind {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  if {$inputs != 1 || $outputs != 1} {
    return none
  }
  return [expr {[string match *INV* [[$inst getMaster] getName]] ? "inverter" : "buffer"}]
}
proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[repeater_kind $inst] ne "none" && [repeater_output $inst] ne "NULL"} {
      lappend found {*}[scan_loads [repeater_output $inst]]
    }
  }
  return $found
}
proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [repeater_kind $inst] ne "none"
        && [repeater_output $inst] ne "NULL" && [reaches_port [repeater_output $inst] $port]} {
      return 1
    }
  }
  return 0
}

proc reaches_pin {net inst pin} {
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst && [[$iterm getMTerm] getName] eq $pin} {
      return 1
    }
    if {[$iterm isInputSignal] && [repeater_kind $load] ne "none"
        && [repeater_output $load] ne "NULL" && [reaches_pin [repeater_output $load] $inst $pin]} {
      return 1
    }
  }
  return 0
}

# Number of inversions from the port to the net, or -1 where it is not driven from it
proc inversions_from_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 0
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [repeater_kind $inst] ne "none"} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set count [inversions_from_port [$input getNet] $port]
          if {$count < 0} {
            return -1
          }
          return [expr {$count + ([repeater_kind $inst] eq "inverter")}]
        }
      }
    }
  }
  return -1
}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $cell]} {
    incr plain_flops
  }
}
set visited [dict create]
set chain_notes {}
set chain_ok [expr {$plain_flops == 0}]
foreach chain $scan_chains {
  lassign $chain in_port out_port clock tile share
  set net [[$block findBTerm $in_port] getNet]

  # A chain through a tile reaches the tile's scan_in from the port with no flop between
  if {$tile ne ""} {
    set tile_inst [$block findInst $tile]
    if {$net eq "NULL" || ![reaches_pin $net $tile_inst scan_in]} {
      set chain_ok 0
      lappend chain_notes "$in_port does not reach $tile scan_in through repeaters alone"
    }
    set net [[$tile_inst findITerm scan_out] getNet]
    if {$net eq "NULL"} {
      set chain_ok 0
      lappend chain_notes "$tile scan_out is unconnected"
      continue
    }
  }
  set length 0
  set last ""
  while {$net ne "NULL"} {
    set next [scan_loads $net]
    if {[llength $next] != 1} {
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $visited [$inst getName]]} {
      set chain_ok 0
      lappend chain_notes "$in_port loops at [$inst getName]"
      break
    }
    dict set visited [$inst getName] 1
    incr length
    set last $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {$last eq "" || ![reaches_port [[$last findITerm QN] getNet] $out_port]} {
    set chain_ok 0
    lappend chain_notes "$in_port does not reach $out_port after $length flops"
  } else {
    foreach pattern $scan_chain_end_avoid {
      if {[string match $pattern [$last getName]]} {
        set chain_ok 0
        lappend chain_notes "$out_port ends on [$last getName]"
      }
    }
    if {$tile eq ""} {
      lappend chain_notes "$in_port $length flops"
    } elseif {$length != $share} {
      set chain_ok 0
      lappend chain_notes "$in_port holds $length flops after $tile, not $share"
    } else {
      lappend chain_notes "$in_port $tile and $length flops"
    }
  }
}
if {[dict size $visited] != $scan_flops} {
  set chain_ok 0
  lappend chain_notes "[expr {$scan_flops - [dict size $visited]}] scan flops on no chain"
}
set enable_missing 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SE]
  if {$enable ne "NULL" && [regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} {
    if {[$enable getNet] eq "NULL"
        || [inversions_from_port [$enable getNet] $scan_enable_port] % 2 != 0} {
      incr enable_missing
    }
  }
}
if {$enable_missing > 0} {
  set chain_ok 0
  lappend chain_notes "$enable_missing scan enables not driven true from $scan_enable_port"
}
if {$chain_ok} {
  pass scan "$scan_flops scan flops, no plain flop: [join $chain_notes {, }]"
} else {
  fail scan "$plain_flops plain flops: [join $chain_notes {, }]"
}

# Routing layers against the limits, and pins and supply wires below them
set limits [open signoff/$level.limits.toml]
set text [read $limits]
close $limits
regexp {\ntop_layer\s*=\s*"(\w+)"} $text -> limit_layer
regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $text -> limit_supply_layer
set tech [ord::get_db_tech]
proc layer_number {tech name} {
  return [[$tech findLayer $name] getRoutingLevel]
}
set layer_notes {}
if {$max_routing_layer ne $limit_layer} {
  lappend layer_notes "settings route up to $max_routing_layer, the limit is $limit_layer"
}
if {$power_pin_layer ne $limit_supply_layer} {
  lappend layer_notes "supply pins on $power_pin_layer, the limit is $limit_supply_layer"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set top [expr {[$bterm getSigType] in {POWER GROUND} ? $limit_supply_layer : $limit_layer}]
      if {[layer_number $tech $layer] > [layer_number $tech $top]} {
        lappend layer_notes "[$bterm getName] on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"
          && [$layer getRoutingLevel] > [layer_number $tech $limit_supply_layer]} {
        lappend layer_notes "[$net getName] wire on [$layer getName]"
        break
      }
    }
  }
}
if {$layer_notes eq {}} {
  pass layers "signals to $limit_layer, supplies to $limit_supply_layer"
} else {
  fail layers [join [lrange [lsort -unique $layer_notes] 0 5] {; }]
}

if {$failures > 0} {
  puts "check_floorplan: $level FAILED ($failures)"
  exit 1
}
puts "check_floorplan: $level passed"
