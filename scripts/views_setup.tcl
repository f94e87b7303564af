# Views session setup

source [file join [file dirname [info script]] cell_libraries.tcl]

set platform_dir $::env(PLATFORM_DIR)
set views_blocks [expr {[info exists ::env(VIEWS_BLOCKS)] ? $::env(VIEWS_BLOCKS) : {}}]

# Reads the technology, the cells, the SRAMs and the abstract of each block
proc read_views_lefs {} {
  global platform_dir views_blocks
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram_256x128.lef
  read_lef $platform_dir/lef/fakeram7_128x64.lef
  foreach block $views_blocks {
    read_lef $block/[file tail $block].lef
  }
}

# Reads the kit's Liberty at one corner (SS, TT or FF) and each block's view there
# With VIEWS_LIBERTY set, the sequential cells come from the copies there,
# which scripts/views_liberty.tcl writes.
proc read_views_libraries {corner} {
  global views_blocks
  set libraries {}
  foreach library [cell_libraries $corner] {
    if {[info exists ::env(VIEWS_LIBERTY)] && [string match *_SEQ_* [file tail $library]]} {
      set library $::env(VIEWS_LIBERTY)/[file tail $library]
    }
    lappend libraries $library
  }
  foreach block $views_blocks {
    lappend libraries $block/[file tail $block]_[string tolower $corner].lib
  }
  foreach library $libraries {
    read_liberty $library
  }
}
