# Scan insertion

# Replaces every flop by its scan twin, keeping the instance name so that
# the equivalence check and the chain records find it again.
proc swap_scan_flops {flop_table enable_port} {
  set flop_map [dict create]
  foreach {cell scan_cell polarity} $flop_table {
    dict set flop_map $cell [list $scan_cell $polarity]
  }
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set inverters 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} $master_name -> cell vt]} {
      continue
    }
    if {[regexp {^(SDF|DFF|DHL|DLL)} $cell] && ![dict exists $flop_map $cell]} {
      if {![string match SDF* $cell]} {
        error "swap_scan_flops: no scan twin for $master_name ([$inst getName])"
      }
      continue
    }
    if {![dict exists $flop_map $cell]} {
      continue
    }
    lassign [dict get $flop_map $cell] scan_cell polarity
    set scan_master [$db findMaster ${scan_cell}_ASAP7_75t_$vt]
    set name [$inst getName]
    set clock_net [[$inst findITerm CLK] getNet]
    set data_net [[$inst findITerm D] getNet]
    set output_pin [expr {$polarity eq "same" ? "QN" : "Q"}]
    set output_net [[$inst findITerm $output_pin] getNet]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    [$scan_inst findITerm CLK] connect $clock_net
    [$scan_inst findITerm SE] connect $enable_net
    if {$output_net ne "NULL"} {
      [$scan_inst findITerm QN] connect $output_net
    }
    if {$polarity eq "same"} {
      [$scan_inst findITerm D] connect $data_net
    } else {
      set inverter [odb::dbInst_create $block \
        [$db findMaster INVx1_ASAP7_75t_$vt] ${name}_scan_inv]
      set inverted_net [odb::dbNet_create $block ${name}_scan_d]
      [$inverter findITerm A] connect $data_net
      [$inverter findITerm Y] connect $inverted_net
      [$scan_inst findITerm D] connect $inverted_net
      incr inverters
    }
    incr swapped
  }
  puts "swap_scan_flops: $swapped flops swapped, $inverters inverters added"
  return $swapped
}

# Ties the test enable of every clock gate to the scan enable. Synthesis ties
# the gates that it infers low, which would hold their flops still in shift.
proc connect_clock_gate_enables {enable_port} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set connected 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set test_pin [$inst findITerm SE]
    set old_net [$test_pin getNet]
    if {$old_net eq $enable_net} {
      continue
    }
    if {$old_net ne "NULL"} {
      $test_pin disconnect
      if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
        set driver [[lindex [$old_net getITerms] 0] getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $old_net
        }
      }
    }
    $test_pin connect $enable_net
    incr connected
  }
  puts "connect_clock_gate_enables: $connected clock gates joined to $enable_port"
  return $connected
}

# Orders the scan flops along bands of the given height, west to east in
# even bands and back in odd ones, and threads SI from the previous QN. A
# synchronizer's first stage never ends a chain, so the last flop whose name
# matches none of the avoid patterns moves to the end. Given a tile, the chain
# starts at the tile's scan_out rather than at the input port, which stays on
# the tile's scan_in as the RTL wires it.
proc stitch_scan_chain {instances in_port out_port band_height avoid {tile ""}} {
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set band [expr {round($band_height * $unit)}]
  set keyed {}
  foreach inst $instances {
    set x [[$inst getBBox] xCenter]
    set y [[$inst getBBox] yCenter]
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
    set name [[lindex $ordered $index 2] getName]
    set matched 0
    foreach pattern $avoid {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      set last [lindex $ordered $index]
      set ordered [linsert [lreplace $ordered $index $index] end $last]
      break
    }
  }

  set out_term [$block findBTerm $out_port]
  if {$tile eq ""} {
    set previous_net [[$block findBTerm $in_port] getNet]
  } else {
    # Move the tile's scan_out to a net of its own. Left on the port's net,
    # it would keep the port's name, which the netlist writer reads as the port.
    set tile_out [[$block findInst $tile] findITerm scan_out]
    $tile_out disconnect
    set previous_net [odb::dbNet_create $block ${tile}_scan_out]
    $tile_out connect $previous_net
  }
  foreach entry $ordered {
    set inst [lindex $entry 2]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
  }

  # Drop the constant that drove the scan output in the RTL
  set old_net [$out_term getNet]
  $out_term disconnect
  if {$old_net ne "NULL"} {
    if {[llength [$old_net getITerms]] <= 1 && [llength [$old_net getBTerms]] == 0} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
  $out_term connect $previous_net
  if {$tile eq ""} {
    puts "stitch_scan_chain: $in_port -> $out_port, [llength $ordered] flops"
  } else {
    puts "stitch_scan_chain: $in_port -> $tile -> $out_port, [llength $ordered] flops after the tile"
  }
  return [llength $ordered]
}

# Flops of every chain, keyed by its output port. A chain through a tile
# names the tile and the number of its clock's flops that follow the tile,
# and the chain of that clock without a tile takes the rest. Every chain
# claims flops nearest first, by Manhattan distance from the tile's scan_out
# or from the rest chain's own port, so the flops by the north pins stay on
# the rest chain. The tile chains then trade flops in pairs while a trade
# shortens their summed distance, because the claim leaves its last flops to
# whichever chain still has room, however far away.
proc share_scan_flops {chains} {
  set block [ord::get_db_block]
  set members [dict create]
  set clocks {}
  foreach chain $chains {
    lappend clocks [lindex $chain 2]
  }

  foreach clock [lsort -unique $clocks] {
    set flops [scan_chain_flops $clock]
    set rest_port ""
    set rest_count [llength $flops]
    set left [dict create]
    set anchors {}
    foreach chain $chains {
      lassign $chain in_port out_port chain_clock tile count
      if {$chain_clock ne $clock} {
        continue
      }
      dict set members $out_port {}
      if {$tile eq ""} {
        set rest_port $out_port
      } else {
        lappend anchors $out_port [[[$block findInst $tile] findITerm scan_out] getBBox]
        dict set left $out_port $count
        incr rest_count -$count
      }
    }
    if {$rest_count < 0} {
      error "share_scan_flops: the shares of $clock ask for [expr {-$rest_count}] flops more than it has"
    }
    if {$rest_port ne "" && [dict size $left] > 0} {
      lappend anchors $rest_port [[lindex [[$block findBTerm $rest_port] getBPins] 0] getBBox]
      dict set left $rest_port $rest_count
    }

    set pairs {}
    array unset span
    foreach {out_port pin} $anchors {
      set pin_x [$pin xCenter]
      set pin_y [$pin yCenter]
      set index 0
      foreach inst $flops {
        set box [$inst getBBox]
        set span($out_port,$index) \
          [expr {abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y)}]
        lappend pairs [list $span($out_port,$index) $index $out_port]
        incr index
      }
    }

    # Claim the nearest pairs first, one chain a flop
    set owner [lrepeat [llength $flops] $rest_port]
    set claimed [lrepeat [llength $flops] 0]
    foreach pair [lsort -integer -index 0 $pairs] {
      lassign $pair distance index out_port
      if {[lindex $claimed $index] || [dict get $left $out_port] == 0} {
        continue
      }
      lset claimed $index 1
      lset owner $index $out_port
      dict incr left $out_port -1
    }
    dict for {out_port count} $left {
      if {$count > 0} {
        error "share_scan_flops: $out_port is $count flops short of its share"
      }
    }
    if {$rest_port eq "" && [lsearch -exact $claimed 0] >= 0} {
      error "share_scan_flops: $clock flops left over with no chain to take them"
    }

    # Trade flops between pairs of tile chains, the best trades first
    set ports [dict keys [dict remove $left $rest_port]]
    set owned [dict create]
    foreach out_port $ports {
      dict set owned $out_port {}
    }
    set index 0
    foreach out_port $owner {
      dict lappend owned $out_port $index
      incr index
    }
    for {set round 1} {$round <= 8 && [llength $ports] > 1} {incr round} {
      set trades 0
      foreach first $ports {
        foreach second [lrange $ports [expr {[lsearch -exact $ports $first] + 1}] end] {
          set outward {}
          foreach index [dict get $owned $first] {
            lappend outward [list [expr {$span($second,$index) - $span($first,$index)}] $index]
          }
          set inward {}
          foreach index [dict get $owned $second] {
            lappend inward [list [expr {$span($first,$index) - $span($second,$index)}] $index]
          }
          set traded 0
          foreach out [lsort -integer -index 0 $outward] in [lsort -integer -index 0 $inward] {
            if {$out eq "" || $in eq "" || [lindex $out 0] + [lindex $in 0] >= 0} {
              break
            }
            lset owner [lindex $out 1] $second
            lset owner [lindex $in 1] $first
            incr traded
          }
          if {$traded > 0} {
            set first_list {}
            set second_list {}
            foreach index [concat [dict get $owned $first] [dict get $owned $second]] {
              if {[lindex $owner $index] eq $first} {
                lappend first_list $index
              } else {
                lappend second_list $index
              }
            }
            dict set owned $first $first_list
            dict set owned $second $second_list
            incr trades $traded
          }
        }
      }
      puts "share_scan_flops: $clock, round $round, $trades flops traded"
      if {$trades == 0} {
        break
      }
    }

    # Keep the original order within each chain
    foreach inst $flops out_port $owner {
      dict lappend members $out_port $inst
    }
  }
  return $members
}

# Scan flops of one chain, by clock name, or all of them for *
proc scan_chain_flops {clock} {
  set block [ord::get_db_block]
  set flops {}
  if {$clock eq "*"} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        lappend flops $inst
      }
    }
  } else {
    foreach cell [all_registers -cells -clock $clock -edge_triggered] {
      set inst [$block findInst [get_full_name $cell]]
      if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        lappend flops $inst
      }
    }
  }
  return $flops
}
