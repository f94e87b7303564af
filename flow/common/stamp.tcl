# Stage stamp

# Usage: tclsh stamp.tcl STAMP SETTINGS STAGE TEXT FILE...
# Writes STAMP only when the hash of the inputs changes, so that make reruns
# a stage on a change of content and never on a date alone. Of SETTINGS it
# hashes the Setup section and the section of STAGE.
package require sha256

lassign $argv stamp_file settings_file stage text
set files [lrange $argv 4 end]

proc settings_section {file wanted} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set section ""
  set kept {}
  foreach line $lines {
    if {[regexp {^# (\w+)$} $line -> name]
        && [string tolower $name] in {setup floorplan place clock route abstract eco}} {
      set section [string tolower $name]
    }
    if {$section in [list setup $wanted]} {
      lappend kept $line
    }
  }
  return [join $kept \n]
}

set token [sha2::SHA256Init]
sha2::SHA256Update $token "text $text\n"
sha2::SHA256Update $token "settings [settings_section $settings_file $stage]\n"
foreach file $files {
  if {![file exists $file]} {
    puts stderr "stamp: $file is missing"
    exit 1
  }
  set file_digest [lindex [exec sha256sum $file] 0]
  sha2::SHA256Update $token "file $file $file_digest\n"
}
set digest [sha2::Hex [sha2::SHA256Final $token]]

set previous ""
if {[file exists $stamp_file]} {
  set channel [open $stamp_file]
  set previous [string trim [read $channel]]
  close $channel
}
if {$digest ne $previous} {
  file mkdir [file dirname $stamp_file]
  set channel [open $stamp_file w]
  puts $channel $digest
  close $channel
  puts "stamp: [file tail $stamp_file] changed"
}
