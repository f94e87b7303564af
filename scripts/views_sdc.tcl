# Stand-alone constraints of one mode

source [file join [file dirname [info script]] views_setup.tcl]
set mode $::env(VIEWS_MODE)
set sdc_file $::env(VIEWS_OUT)
set_thread_count $::env(THREADS)

# Read the final layout and its wires at the slow corner
read_views_lefs
read_views_libraries SS
read_def $::env(VIEWS_DEF)
read_spef $::env(VIEWS_SPEF)

# Set the mode as sign-off does
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER SS SIGNOFF_ROLE slow] {
  set ::$name $value
  set ::env($name) $value
}

# Read the constraints on the built tree
# The port budgets then take a reference pin near the mean clock arrival, which
# the written file keeps, so that it needs neither the helper nor the tree's
# latency from this session.
set ::clock_tree_built 1
foreach sdc $::env(VIEWS_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Write them resolved
write_sdc -no_timestamp -digits 6 $sdc_file

# Check that nothing points outside the file
set stream [open $sdc_file]
set text [read $stream]
close $stream
if {[regexp -line {^.*(source|env\(|/opt/|signoff).*$} $text line]} {
  puts "views_sdc: FAIL: $sdc_file still refers outside itself: $line"
  exit 1
}
puts "views_sdc: wrote $sdc_file ([llength [split $text \n]] lines)"
