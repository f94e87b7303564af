# ECO stage procedures

# Take out every fill and decap cell, and keep a record to put them back
proc take_out_fill {} {
  set ::fill_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP)} $master]} {
      lappend ::fill_cells [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
  }
  puts "eco: [llength $::fill_cells] fill and decap cells taken out"
}

# Lock every placed cell but the given ones, keeping their status to restore
proc lock_except {movable} {
  set free [dict create]
  foreach inst $movable {
    dict set free $inst 1
  }
  set ::held_status [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $free $inst] && [$inst isPlaced]} {
      dict set ::held_status [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_all {} {
  dict for {name status} $::held_status {
    [[ord::get_db_block] findInst $name] setPlacementStatus $status
  }
}

# Put back each recorded cell that no box covers, under its own name, and
# fill the gaps that the others leave
proc put_back_fill {boxes} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set restored 0
  set removed {}
  foreach entry $::fill_cells {
    lassign $entry name master x y orient
    set cell [$db findMaster $master]
    set x1 [expr {$x + [$cell getWidth]}]
    set y1 [expr {$y + [$cell getHeight]}]
    set covered 0
    foreach box $boxes {
      if {$x < [$box xMax] && $x1 > [$box xMin] && $y < [$box yMax] && $y1 > [$box yMin]} {
        set covered 1
        break
      }
    }
    if {$covered} {
      lappend removed [list $name $master "under a new cell"]
      continue
    }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  set fillers {}
  foreach vt $::vt_flavours {
    foreach cell $::filler_cells {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
  set before [llength [$block getInsts]]
  filler_placement $fillers
  set added [expr {[llength [$block getInsts]] - $before}]
  puts "eco: $restored fill and decap cells put back, [llength $removed] removed under new cells, $added added"
  global_connect
  return [list $removed $added]
}

# Fail on any signal net with two pins or more and no wire
proc check_routed_nets {} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted] > 0} {
    error "eco: [llength $unrouted] nets have no wire, e.g. [lrange $unrouted 0 4]"
  }
  puts "eco: every signal net is wired"
}
