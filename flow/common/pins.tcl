# Pin groups

# Puts each group of ports, found by name pattern, on its stretch of an edge.
# A port in no group, or in two, stops the run.
proc constrain_pin_groups {groups} {
  set claimed [dict create]
  foreach {group patterns edge from to} $groups {
    set names {}
    foreach pattern $patterns {
      foreach port [get_ports -quiet $pattern] {
        set name [get_full_name $port]
        if {[dict exists $claimed $name]} {
          error "constrain_pin_groups: $name is in $group and [dict get $claimed $name]"
        }
        dict set claimed $name $group
        lappend names $name
      }
    }
    if {$names eq {}} {
      error "constrain_pin_groups: group $group matches no port"
    }
    puts [format "pin group %-6s %4d ports on %s %.1f-%.1f um" $group [llength $names] $edge $from $to]
    set_io_pin_constraint -pin_names $names -region $edge:$from-$to
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $claimed $name]} {
      error "constrain_pin_groups: $name is in no group"
    }
  }
}
