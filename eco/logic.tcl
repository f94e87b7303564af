# ECO logic, placement, clock and scan

set stage eco_logic
set previous_stage start
set stage_corners {slow fast}
set ::clock_tree_built 1
source flow/zrop/setup.tcl
source eco/stage.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set eco_dir $::env(ECO_DIR)
set scan_chain_port {scan_out[0]}
set tap_buffer_master BUFx2_ASAP7_75t_L
set new_insts {}
set boundary_nets {}
set touched_nets {}
set reconnected {}
set clock_groups [dict create]
set new_gates {}
set cloned_gates {}
set removed {}
set resized {}
set clock_added {}

# Name a cell as the database names those read from the netlist, with its
# brackets escaped, so that the DEF, the netlist and the parasitics agree
proc database_name {name} {
  if {[string first "\\\[" $name] >= 0} {
    return $name
  }
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc lookup_inst {name} {
  set inst [[ord::get_db_block] findInst [database_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc lookup_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc touch {net} {
  lappend ::touched_nets [$net getName]
}

# Commands of the plan
proc eco_make_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_make_inst {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  lappend ::new_insts [odb::dbInst_create [ord::get_db_block] $master [database_name $name]]
}

proc eco_connect {inst_name pin net_name} {
  set net [lookup_net $net_name]
  [[lookup_inst $inst_name] findITerm $pin] connect $net
  touch $net
  if {![string match eco_net* $net_name]} {
    lappend ::boundary_nets $net_name
  }
}

proc eco_clock {inst_name gate} {
  dict lappend ::clock_groups $gate $inst_name
}

proc eco_reconnect {inst_name pin net_name} {
  set iterm [[lookup_inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  touch $old
  set net [lookup_net $net_name]
  $iterm connect $net
  touch $net
  lappend ::reconnected [list $inst_name $pin [$old getName] $net_name]
}

proc eco_new_gate {gate master enable} {
  lappend ::new_gates [list $gate $master $enable]
}

proc eco_clone_gate {start_gate gate} {
  lappend ::cloned_gates [list $start_gate $gate]
}

# Apply the plan
puts "eco: applying $eco_dir/plan.tcl"
source $eco_dir/plan.tcl
puts "eco: [llength $new_insts] cells and registers added, [llength $reconnected] inputs reconnected"

# Buffer the new loads on start registers' outputs
# The copied cones load outputs of start registers that also feed start
# paths, so a buffer beside each register takes the new loads off its net.
set taps {}
foreach net_name [lsort -unique $boundary_nets] {
  set net [lookup_net $net_name]
  set driver NULL
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[lsearch -exact $new_insts [$iterm getInst]] >= 0} {
      lappend new_loads $iterm
    }
  }
  if {$driver eq "NULL" || [lsearch -exact $new_insts $driver] >= 0 \
      || ![string match SDF* [[$driver getMaster] getName]] || [llength $new_loads] == 0} {
    continue
  }
  set name eco_tap[llength $taps]
  eco_make_inst $name $tap_buffer_master
  set tap [lookup_inst $name]
  set tap_net [odb::dbNet_create $block ${name}_net]
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $tap_net
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $tap_net
  }
  touch $tap_net
  $tap setLocation {*}[$driver getLocation]
  $tap setPlacementStatus PLACED
  lappend taps $tap
}
puts "eco: [llength $taps] start register outputs buffered for their new loads"

# Name the new clock gates after their registers
set gate_names [dict create]
foreach entry $new_gates {
  lassign $entry gate master enable
  set first [lindex [dict get $clock_groups $gate] 0]
  regsub {(\[|\\\[|\$).*$} $first {} base
  set name ${base}_clock_gate
  for {set suffix 1} {[$block findInst $name] ne "NULL"} {incr suffix} {
    set name ${base}_clock_gate_$suffix
  }
  dict set gate_names $gate $name
  eco_make_inst $name $master
  [[lookup_inst $name] findITerm ENA] connect [lookup_net $enable]
  lappend clock_added [list $name "clock gate of the added registers [regsub {^.*\.} $base {}]"]
}
# A copy of a gate sits by the gate, on the same leaf, so that the leaf's wire stays short
set clone_sources [dict create]
foreach entry $cloned_gates {
  lassign $entry start_gate gate
  dict set clone_sources $gate $start_gate
  set first [lindex [dict get $clock_groups $gate] 0]
  regsub {(\[|\\\[|\$).*$} $first {} base
  set name ${base}_clock_gate
  dict set gate_names $gate $name
  set original [lookup_inst $start_gate]
  eco_make_inst $name ICGx1_ASAP7_75t_L
  set clone [lookup_inst $name]
  foreach pin {ENA SE CLK} {
    set net [[$original findITerm $pin] getNet]
    [$clone findITerm $pin] connect $net
    touch $net
  }
  lappend clock_added [list $name "copy of $start_gate for the added registers, which keeps the port registers' load"]
}

# Sweep gates that the change leaves without loads
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set candidates $touched_nets
while {[llength $candidates] > 0} {
  set next {}
  foreach net_name [lsort -unique $candidates] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [has_loads $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} $master]} {
        continue
      }
      if {[lsearch -exact $new_insts $inst] >= 0} {
        continue
      }
      set outputs_dead 1
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [has_loads [$other getNet]]} {
          set outputs_dead 0
        }
      }
      if {!$outputs_dead} {
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && [$other isInputSignal]} {
          lappend next [[$other getNet] getName]
        }
      }
      lappend removed [list [$inst getName] $master "dead after the change"]
      odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set candidates $next
}
puts "eco: [llength $removed] dead gates swept"

# Take out every fill and decap cell, to put back all but those under new cells
take_out_fill

# Place new cells by the pins that they connect, with every start cell locked
proc pin_point {iterm} {
  set inst [$iterm getInst]
  if {![$inst isPlaced]} {
    return {}
  }
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc place_by_neighbours {insts rounds} {
  set ::unplaced $insts
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $insts {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        if {[llength [$net getITerms]] > 40} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst} {
            continue
          }
          set point [pin_point $other]
          if {$point ne {}} {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
            incr count
          }
        }
        foreach term [$net getBTerms] {
          set box [$term getBBox]
          set sum_x [expr {$sum_x + [$box xCenter]}]
          set sum_y [expr {$sum_y + [$box yCenter]}]
          incr count
        }
      }
      if {$count > 0} {
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        $inst setLocation [expr {round($sum_x / $count - $width / 2)}] [expr {round($sum_y / $count - $height / 2)}]
        $inst setPlacementStatus PLACED
        set index [lsearch -exact $::unplaced $inst]
        set ::unplaced [lreplace $::unplaced $index $index]
      }
    }
  }
  if {[llength $::unplaced] > 0} {
    error "eco: [llength $::unplaced] new cells reach no placed cell"
  }
}

proc legalize_new_cells {} {
  lock_except $::new_insts
  detailed_placement
  unlock_all
}

set data_insts {}
foreach inst $new_insts {
  if {![string match ICG* [[$inst getMaster] getName]] && ![string match eco_tap* [$inst getName]]} {
    lappend data_insts $inst
  }
}
place_by_neighbours $data_insts 8
legalize_new_cells

# Clock the new registers
# The clock gate of new registers drives them through buffers of its own,
# off the free-running leaf nearest to it. Ungated new registers take a
# buffer of their own off their nearest leaf, so no leaf gains more than one
# pin.
proc nearest_free_leaf {x y} {
  set best NULL
  set best_distance 1e30
  foreach net [[ord::get_db_block] getNets] {
    if {![regexp {^clknet_leaf_\d+_clk$} [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set box [[$iterm getInst] getBBox]
        set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $net
        }
      }
    }
  }
  return $best
}

proc centre_of {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [$box xCenter]}]
    set sum_y [expr {$sum_y + [$box yCenter]}]
  }
  set count [llength $insts]
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

proc add_clock_buffer {name master input sinks {place {}}} {
  eco_make_inst $name $master
  set buffer [lookup_inst $name]
  set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  touch $input
  touch $output
  foreach sink $sinks {
    set clock_pin [$sink findITerm CLK]
    if {[$clock_pin getNet] ne "NULL"} {
      $clock_pin disconnect
    }
    $clock_pin connect $output
  }
  if {$place ne {}} {
    lassign $place x y
  } else {
    lassign [centre_of $sinks] x y
  }
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] [expr {$y - [[$buffer getMaster] getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set clock_buffer_master $early_clock_buffer
set clone_buffer_master BUFx8_ASAP7_75t_L
set clock_buffers_added {}
dict for {gate members} $clock_groups {
  set flops {}
  foreach name $members {
    lappend flops [lookup_inst $name]
  }
  if {$gate eq ""} {
    lassign [centre_of $flops] x y
    set leaf [nearest_free_leaf $x $y]
    set name [regsub {\..*$} [lindex $members 0] {}].added_clock_buffer
    lappend clock_buffers_added [add_clock_buffer $name $clock_buffer_master $leaf $flops]
    lappend clock_added [list $name "buffer of the added ungated registers on [$leaf getName]"]
    continue
  }
  set gate_inst [lookup_inst [dict get $gate_names $gate]]
  lassign [centre_of $flops] x y
  if {[dict exists $clone_sources $gate]} {
    lassign [[lookup_inst [dict get $clone_sources $gate]] getLocation] x y
    set x [expr {$x + [[$gate_inst getMaster] getWidth] / 2}]
    set y [expr {$y + [[$gate_inst getMaster] getHeight] / 2}]
  }
  $gate_inst setLocation [expr {$x - [[$gate_inst getMaster] getWidth] / 2}] [expr {$y - [[$gate_inst getMaster] getHeight] / 2}]
  $gate_inst setPlacementStatus PLACED
  set gated_net [odb::dbNet_create $block [$gate_inst getName]_net]
  $gated_net setSigType CLOCK
  [$gate_inst findITerm GCLK] connect $gated_net
  touch $gated_net
  if {[[$gate_inst findITerm CLK] getNet] eq "NULL"} {
    set box [$gate_inst getBBox]
    set leaf [nearest_free_leaf [$box xCenter] [$box yCenter]]
    [$gate_inst findITerm CLK] connect $leaf
    touch $leaf
  }
  # Split the gate's registers into groups of 16 by position for its buffers
  if {[llength $flops] <= 8} {
    foreach flop $flops {
      [$flop findITerm CLK] connect $gated_net
    }
    continue
  }
  set sorted [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xCenter] - [[$b getBBox] xCenter]}
  }}} $flops]
  set groups [expr {([llength $sorted] + 15) / 16}]
  set size [expr {([llength $sorted] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set sinks [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set name [$gate_inst getName]_buffer_$group
    if {[dict exists $clone_sources $gate]} {
      # A copy sits by its original, far from its registers, so a strong
      # buffer beside it drives the wire to a buffer among them
      set box [$gate_inst getBBox]
      set trunk [add_clock_buffer ${name}_trunk $clone_buffer_master $gated_net {} \
        [list [$box xCenter] [$box yCenter]]]
      lappend clock_buffers_added $trunk
      lappend clock_added [list ${name}_trunk "buffer of [$gate_inst getName] that drives the wire to its registers"]
      lappend clock_buffers_added [add_clock_buffer $name $clock_buffer_master [[$trunk findITerm Y] getNet] $sinks]
    } else {
      lappend clock_buffers_added [add_clock_buffer $name $clock_buffer_master $gated_net $sinks]
    }
    lappend clock_added [list $name "buffer of [$gate_inst getName] for [llength $sinks] registers"]
  }
}
legalize_new_cells

# Tie the test enables and scan enables of new cells to their nearest neighbours' nets
proc nearest_pin_net {inst pin candidates} {
  set box [$inst getBBox]
  set best_net NULL
  set best_distance 1e30
  foreach entry $candidates {
    lassign $entry x y net
    set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_net $net
    }
  }
  return $best_net
}

set gate_enables {}
set scan_enables {}
foreach other [$block getInsts] {
  set master [[$other getMaster] getName]
  if {![regexp {^(ICG|SDF)} $master] || [lsearch -exact $new_insts $other] >= 0} {
    continue
  }
  set net [[$other findITerm SE] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set box [$other getBBox]
  if {[string match ICG* $master]} {
    lappend gate_enables [list [$box xCenter] [$box yCenter] $net]
  } else {
    lappend scan_enables [list [$box xCenter] [$box yCenter] $net]
  }
}

foreach inst $new_insts {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] && [[$inst findITerm SE] getNet] eq "NULL"} {
    set net [nearest_pin_net $inst SE $gate_enables]
    [$inst findITerm SE] connect $net
    touch $net
  } elseif {[string match SDF* $master]} {
    set net [nearest_pin_net $inst SE $scan_enables]
    [$inst findITerm SE] connect $net
    touch $net
  }
}

# Splice the new scan flops into one link of a top chain of their own clock
proc scan_driver {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      return $inst
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
  }
  return ""
}

set scan_flops {}
foreach inst $new_insts {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set roots [lsort -unique [lmap flop $scan_flops {clock_root $flop}]]
if {[llength $roots] != 1} {
  error "eco: new scan flops have clocks $roots"
}
set scan_clock [lindex $roots 0]
lassign [centre_of $scan_flops] centre_x centre_y

# Take the link into the start flop nearest the new flops whose own link
# comes from a start flop of the same clock. Only chain 0 takes them, since
# the tile chains' top shares are fixed and chain 0 holds the rest.
set chain_members [dict create]
set chain_port [$block findBTerm $scan_chain_port]
for {set flop [scan_driver [$chain_port getNet]]} {$flop ne "NULL"} \
    {set flop [scan_driver [[$flop findITerm SI] getNet]]} {
  dict set chain_members $flop 1
}
puts "eco: $scan_chain_port holds [dict size $chain_members] flops before the splice"
set best NULL
set best_distance 1e30
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] >= 0 || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set distance [expr {abs([$box xCenter] - $centre_x) + abs([$box yCenter] - $centre_y)}]
  if {$distance < $best_distance} {
    set source [scan_driver [[$inst findITerm SI] getNet]]
    if {$source ne "NULL" && [dict exists $chain_members $inst] && [dict exists $chain_members $source] \
        && [clock_root $inst] eq $scan_clock && [clock_root $source] eq $scan_clock} {
      set best_distance $distance
      set best $inst
    }
  }
}
if {$best eq "NULL"} {
  error "eco: no link of clock $scan_clock to splice into"
}
set link_net [[$best findITerm SI] getNet]
set link_source [scan_driver $link_net]

# Order the new flops from the link's source, nearest first, keeping the
# flops of one clock net together so that only the links between nets see skew
proc nearest_first {flops x y} {
  set ordered {}
  set remaining $flops
  while {[llength $remaining] > 0} {
    set best_index 0
    set best_distance 1e30
    set index 0
    foreach flop $remaining {
      set box [$flop getBBox]
      set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_index $index
      }
      incr index
    }
    set flop [lindex $remaining $best_index]
    lappend ordered $flop
    set remaining [lreplace $remaining $best_index $best_index]
    set x [[$flop getBBox] xCenter]
    set y [[$flop getBBox] yCenter]
  }
  return $ordered
}

set leaves [dict create]
foreach flop $scan_flops {
  dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
}
set here [$link_source getBBox]
set x [$here xCenter]
set y [$here yCenter]
set ordered {}
while {[dict size $leaves] > 0} {
  set best_leaf ""
  set best_distance 1e30
  dict for {leaf members} $leaves {
    set first [lindex [nearest_first $members $x $y] 0]
    set box [$first getBBox]
    set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_leaf $leaf
    }
  }
  set group [nearest_first [dict get $leaves $best_leaf] $x $y]
  lappend ordered {*}$group
  dict unset leaves $best_leaf
  set x [[[lindex $group end] getBBox] xCenter]
  set y [[[lindex $group end] getBBox] yCenter]
}
set previous_net $link_net
foreach flop $ordered {
  [$flop findITerm SI] connect $previous_net
  set previous_net [[$flop findITerm QN] getNet]
}
set link_pin [$best findITerm SI]
$link_pin disconnect
$link_pin connect $previous_net
touch $link_net
touch $previous_net
set splice [list [$link_source getName] [$best getName] [llength $ordered] $scan_clock]
puts "eco: [llength $ordered] scan flops spliced between [$link_source getName] and [$best getName] on $scan_clock"

# Put back the fill and decap that no new cell covers
lassign [put_back_fill [lmap inst $new_insts {$inst getBBox}]] fill_removed fill_added
check_placement -verbose

# Record the edits
proc write_list {path header rows} {
  set file [open $path w]
  puts $file $header
  foreach row $rows {
    puts $file [join $row \t]
  }
  close $file
}
write_list $eco_dir/removed.tsv "# instance\tcell\treason" [concat $removed $fill_removed]
write_list $eco_dir/clock_added.tsv "# instance\treason" $clock_added
write_list $eco_dir/reconnected.tsv "# instance\tpin\told net\tnew net" $reconnected
write_list $eco_dir/added.tsv "# instance\tcell" [lmap inst $new_insts {list [$inst getName] [[$inst getMaster] getName]}]
set file [open $eco_dir/touched_nets.txt w]
foreach name [lsort -unique $touched_nets] {
  if {[$block findNet $name] ne "NULL"} {
    puts $file $name
  }
}
close $file
set file [open $eco_dir/scan_splice.txt w]
puts $file "source [lindex $splice 0]\nsink [lindex $splice 1]\nflops [lindex $splice 2]\nclock [lindex $splice 3]"
foreach flop $ordered {
  puts $file "flop [$flop getName]"
}
close $file
set file [open $eco_dir/logic.figures w]
puts $file "cells_added [llength $new_insts]\ngates_swept [llength $removed]\nfill_removed [llength $fill_removed]\nfill_added $fill_added\ninputs_reconnected [llength $reconnected]\nclock_cells_added [llength $clock_added]"
close $file

estimate_parasitics -placement
report_stage $stage
save_stage $stage {def verilog}
