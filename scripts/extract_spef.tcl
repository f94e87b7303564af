# Parasitics of a routed level

# Usage, in openroad:
#   EXTRACT_DEF=LEVEL.def EXTRACT_SPEF=LEVEL.spef [EXTRACT_LEFS=...] openroad -exit scripts/extract_spef.tcl

proc fail {message} {
  puts "extract_spef: FAIL: $message"
  exit 1
}

foreach name {EXTRACT_DEF EXTRACT_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Read the technology, the cells and the macros
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_128x64.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
if {[info exists ::env(EXTRACT_LEFS)]} {
  foreach lef $::env(EXTRACT_LEFS) {
    if {![file exists $lef]} {
      fail "LEF $lef is missing"
    }
    read_lef $lef
  }
}

# Extract the routed wires
if {![file exists $::env(EXTRACT_DEF)]} {
  fail "DEF $::env(EXTRACT_DEF) is missing"
}
puts "extract_spef: reading $::env(EXTRACT_DEF)"
read_def $::env(EXTRACT_DEF)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract_spef: wrote $::env(EXTRACT_SPEF)"
