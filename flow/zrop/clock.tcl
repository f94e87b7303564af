# Top clock tree

set stage clock
set previous_stage place
set stage_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

# Take the SRAM clock pins off the tree
# The tree builder would put them on its macro tree, apart from the
# registers, so each is hung on the register tree once it stands, ahead of
# the registers by the SRAM's hold time. The tiles stay on the tree, which
# takes their clock pins early by the insertion delay of their timing view.
set block [ord::get_db_block]
set early_pins {}
foreach inst [$block getInsts] {
  if {[string match $sram_cells [[$inst getMaster] getName]]} {
    lappend early_pins [list [$inst findITerm clk] $sram_clock_lead]
  }
}
foreach entry $early_pins {
  [lindex $entry 0] disconnect
}
puts "clock: [llength $early_pins] SRAM clock pins taken off the tree"

source $flow_dir/common/clock.tcl

# Taps: the tree's largest buffers that clk reaches through buffers alone
# A tap takes up to 150 um of wire to each buffer that it drives. On a small
# buffer that load came late at every register below it, and a BUFx4 tap of
# run 039 put 256 port registers 103 ps after their mean.
proc ungated_from_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [ungated_from_port [$input getNet] $port]
        }
      }
    }
  }
  return 0
}
estimate_parasitics -placement
set unit [expr {double([$block getDbUnitsPerMicron])}]
set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]
      || ![string match $early_tap_cell [[$inst getMaster] getName]]} {
    continue
  }
  set input_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    }
  }
  if {$input_net ne "NULL" && [ungated_from_port $input_net clk]} {
    lassign [$inst getLocation] x y
    lappend taps [list [$inst getName] \
      [get_property [get_pins [$inst getName]/Y] arrival_max_rise] $x $y]
  }
}
puts "clock: [llength $taps] taps on the register tree"

# Give each early pin a buffer of its own
set mean_arrival [mean_clock_arrival clk slow]
set db [ord::get_db]
set early_buffers {}
foreach entry $early_pins {
  lassign $entry pin lead
  set inst [$pin getInst]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set name [string map {. _} [$inst getName]]_clock_lead
  set buffer [odb::dbInst_create $block [$db findMaster $early_clock_buffer] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lappend early_buffers [list $buffer [$inst getName]/clk \
    [expr {$mean_arrival - $lead}] $x $y]
}

# Drive each buffer from the tap whose arrival, with its wire to the buffer,
# comes nearest the pin's target. Each round corrects the aim by the arrival
# measured. The buffer stands at the SRAM pin, since a buffer beside the tap
# left up to 150 um of wire on the pin and slews of up to 180 ps there.
proc pick_tap {taps aim x y unit radius wire_delay} {
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap name arrival tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / $unit}]
    if {$distance > $radius} {
      continue
    }
    set cost [expr {abs($arrival + $distance * $wire_delay - $aim)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap
    }
  }
  return $best
}
proc drive_buffer {block buffer tap x y} {
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect [[[$block findInst $tap] findITerm Y] getNet]
}
set aims {}
set best {}
foreach entry $early_buffers {
  lassign $entry buffer pin target x y
  dict set aims $pin [expr {$target - $early_buffer_delay}]
  dict set best $pin [list 1e9 {}]
}
for {set round 0} {$round < $early_rounds} {incr round} {
  set chosen {}
  foreach entry $early_buffers {
    lassign $entry buffer pin target x y
    set tap [pick_tap $taps [dict get $aims $pin] $x $y $unit $early_tap_radius $early_wire_delay]
    drive_buffer $block $buffer [lindex $tap 0] $x $y
    dict set chosen $pin $tap
  }
  global_connect
  estimate_parasitics -placement
  set worst 0
  foreach entry $early_buffers {
    lassign $entry buffer pin target x y
    set error [expr {[get_property [get_pins $pin] arrival_max_rise] - $target}]
    if {abs($error) < [lindex [dict get $best $pin] 0]} {
      dict set best $pin [list [expr {abs($error)}] [dict get $chosen $pin]]
    }
    dict set aims $pin [expr {[dict get $aims $pin] - $early_damping * $error}]
    set worst [expr {max($worst, abs($error))}]
  }
  puts [format "clock: round %d, worst miss of an early pin %.1f ps" $round $worst]
}

# Keep each pin's best round
foreach entry $early_buffers {
  lassign $entry buffer pin target x y
  set tap [lindex [dict get $best $pin] 1]
  drive_buffer $block $buffer [lindex $tap 0] $x $y
}
estimate_parasitics -placement

# Report the arrivals at the SRAM and tile clock pins
set tile_clock_file [open $tile_views/zrop_tile_clock.txt]
set tile_insertion [lindex [read $tile_clock_file] 1]
close $tile_clock_file
set arrivals [open $report_dir/$stage.arrivals w]
puts $arrivals [format "register mean arrival %.1f ps, tile insertion %.1f ps" \
  $mean_arrival $tile_insertion]
foreach entry $early_buffers {
  lassign $entry buffer pin target x y
  puts $arrivals [format "%-24s target %6.1f ps, arrival %6.1f ps" $pin $target \
    [get_property [get_pins $pin] arrival_max_rise]]
}
foreach pin [get_pins u_tile*/clk] {
  puts $arrivals [format "%-24s target %6.1f ps, arrival %6.1f ps" [get_full_name $pin] \
    [expr {$mean_arrival - $tile_insertion}] [get_property $pin arrival_max_rise]]
}
close $arrivals

# Reorder each chain by clock leaf
# Chains stitched by location cross from one leaf of the tree to the next at
# almost every link, and the skew between leaves made two links in three miss
# hold. Each chain now visits the flops of one leaf net together, in their
# order along the chain, so only the links between leaves see skew. The first
# and last flop of a chain keep their places and the nets at its ends.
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
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}
foreach term [$block getBTerms] {
  if {![string match scan_out* [$term getName]]} {
    continue
  }
  set chain {}
  for {set flop [scan_driver [$term getNet]]} {$flop ne "NULL"} \
      {set flop [scan_driver [[$flop findITerm SI] getNet]]} {
    set chain [linsert $chain 0 $flop]
  }
  if {[llength $chain] < 3} {
    continue
  }
  set groups [dict create]
  foreach flop [lrange $chain 1 end-1] {
    dict lappend groups [[$flop findITerm CLK] getNet] $flop
  }
  set order [list [lindex $chain 0]]
  dict for {leaf members} $groups {
    lappend order {*}$members
  }
  lappend order [lindex $chain end]
  for {set index 1} {$index < [llength $order]} {incr index} {
    set flop [lindex $order $index]
    set previous [lindex $order [expr {$index - 1}]]
    set si [$flop findITerm SI]
    $si disconnect
    $si connect [[$previous findITerm QN] getNet]
  }
  puts "clock: [$term getName] reordered over [dict size $groups] leaves, [llength $order] flops"
}

# Drop repeaters left without loads by the new links
set dropped 1
while {$dropped} {
  set dropped 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      set dropped 1
    }
  }
}
estimate_parasitics -placement

# Repair setup, then hold at the fast corner
repair_timing -setup -setup_margin $repair_setup_margin -skip_vt_swap
if {$hold_cells ne {}} {
  unset_dont_use $hold_cells
}
repair_timing -hold -hold_margin $hold_margin
if {$hold_cells ne {}} {
  set_dont_use $hold_cells
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage $stage
report_clock_skew > $report_dir/$stage.skew
save_stage $stage {def verilog}
