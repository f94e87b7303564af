# Clock-gate arcs for shift mode

# Usage: tclsh scripts/views_liberty.tcl DIR

source [file join [file dirname [info script]] cell_libraries.tcl]
set liberty_dir [lindex $argv 0]
file mkdir $liberty_dir

foreach corner {SS TT FF} {
  foreach library [cell_libraries $corner] {
    if {![string match *_SEQ_* [file tail $library]]} {
      continue
    }
    set stream [open $library]
    set text [read $stream]
    close $stream

    # Drop the condition on each clock gate's CLK to GCLK arc
    # OpenSTA reads it as a case, so with scan_en held at 1 no clock passes the
    # gates and their registers go untimed in shift mode, which also moves the
    # mean clock arrival that the port budgets count from. Sign-off times them.
    set pattern {(timing_type : combinational_(?:rise|fall);\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n}
    set dropped [regsub -all $pattern $text {\1} text]
    if {$dropped == 0} {
      puts "views_liberty: FAIL: no clock-gate condition in $library"
      exit 1
    }

    # Write the copy under a temporary name first
    set copy $liberty_dir/[file tail $library]
    set stream [open $copy.tmp w]
    puts -nonewline $stream $text
    close $stream
    file rename -force $copy.tmp $copy
    puts "views_liberty: $copy, $dropped conditions dropped"
  }
}
