# Kit Liberty files by corner

# Returns the standard-cell Liberty files of every threshold flavour at one
# corner (SS, TT or FF), and the SRAMs' files, which have a typical view only.
# The dates pick one release where the kit ships two.
proc cell_libraries {corner} {
  if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
    set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  } else {
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  }
  set libraries {}
  foreach vt {LVT RVT SLVT} {
    foreach {group date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 {}} {
      lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib$suffix
    }
  }
  lappend libraries $lib_dir/fakeram7_128x64.lib $lib_dir/fakeram_256x128.lib
  foreach library $libraries {
    if {![file exists $library]} {
      error "Liberty file $library is missing"
    }
  }
  return $libraries
}
