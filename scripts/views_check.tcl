# Stand-alone constraints against sign-off

source [file join [file dirname [info script]] views_setup.tcl]
set design $::env(VIEWS_DESIGN)
set corner $::env(VIEWS_CORNER)
set check $::env(VIEWS_CHECK)
set report $::env(VIEWS_REPORT)
set label "$design $::env(VIEWS_MODE) $corner $check"
set tolerance 1.0

proc fail {message} {
  puts "views_check: FAIL: $message"
  exit 1
}

# Find sign-off's worst slack
# The report holds the worst paths of every group, in ns.
if {![file exists $report]} {
  fail "$label: sign-off report $report is missing"
}
set stream [open $report]
set signoff none
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
    set slack [expr {$slack * 1000.0}]
    if {$signoff eq "none" || $slack < $signoff} {
      set signoff $slack
    }
  }
}
close $stream

# Read the delivered netlist, wires and constraints at the corner
read_views_libraries $corner
read_verilog $::env(VIEWS_NETLIST)
link_design $design
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)

# Time recovery, removal and clock gates too, as sign-off does
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Compare the worst slacks
set own [worst_slack [dict get {setup -max hold -min} $check]]
if {$own eq "" || abs($own) > 1e20} {
  set own none
}
puts [format "views_check: %-26s views %s, sign-off %s" $label \
  [expr {$own eq "none" ? "none" : [format "%.1f ps" $own]}] \
  [expr {$signoff eq "none" ? "none" : [format "%.1f ps" $signoff]}]]
if {$own eq "none" || $signoff eq "none"} {
  fail "$label: a figure is missing"
}
if {abs($own - $signoff) > $tolerance} {
  fail [format "%s: %.1f ps apart, more than %.0f ps" $label [expr {$own - $signoff}] $tolerance]
}
puts "views_check: PASS: $label"
