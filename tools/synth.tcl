# Synthesis of one level

# Read the arguments: the top, then NAME=VALUE settings
set top [lindex $argv 0]
if {$top ni {zrop_tile zrop}} {
    error "usage: synth.tcl zrop_tile|zrop \[LANES=n\] \[OUT=folder\] \[THREADS=n\] \[TILE_LIB=file\]"
}
set lanes ""
set out build/$top/synth
set threads 4
set tile_lib ""
foreach word [lrange $argv 1 end] {
    lassign [split $word =] name value
    switch -- $name {
        LANES { set lanes $value }
        OUT { set out $value }
        THREADS { set threads $value }
        TILE_LIB { set tile_lib $value }
        default { error "synth.tcl: unknown setting $word" }
    }
}
file mkdir $out
puts "synth: $top into $out"
set_thread_count $threads

# Read the slow corner, LVT first so that its units and flops lead
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {INVBUF_ SIMPLE_ AO_ OA_} {
        set date [expr {$group eq "INVBUF_" ? "220122" : "211120"}]
        read_liberty $lib_dir/asap7sc7p5t_${group}${vt}_SS_nldm_${date}.lib.gz
    }
}
read_liberty $lib_dir/fakeram7_128x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

# Bar cells that the physical flow can't take
# Flops must have a scan twin (SDFH), so no Q-output, falling-edge or asynchronous flops, and only LVT ones.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL
}

# Keep the SLVT share under the plan by pricing leakage, and aim 5% beyond the sign-off derate as room for placement
set_layout_estimate -figures {leak_price 0.25 derate 0.05}

# Read the RTL
set sources [glob rtl/common/*.sv rtl/tile/*.sv]
if {$top eq "zrop"} {
    lappend sources {*}[glob rtl/top/*.sv]
    read_rtl -blackbox zrop_tile
    if {$tile_lib ne ""} {
        puts "synth: tile timing from $tile_lib"
        read_liberty $tile_lib
    } else {
        puts "synth: tile timing guessed, no TILE_LIB given"
    }
}
if {$lanes ne ""} {
    if {$top ne "zrop_tile"} {
        error "synth.tcl: LANES is a parameter of zrop_tile alone"
    }
    read_rtl -parameter LANES=$lanes
}
read_rtl -top $top {*}[lsort $sources]

# Keep every register of the RTL, in its polarity, so sign-off can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate clocks from register enables
# Each gate takes up to 64 register bits of one enable. Gates of six or seven flops loaded the
# always-running part of the tree with their clock pins, which set the power at idle.
# The bound port's output stage loads on zcull_ready, which arrives 578 ps into the cycle. A gate
# there is clocked ahead of its registers by its place in the tree and has a long setup, so those
# registers keep their enable as a multiplexer.
if {$top eq "zrop"} {
    set_clock_gating -cells ICGx1_ASAP7_75t_L -max_bits 64 -except {u_bounds.zcull_* u_bounds.skid_* u_bounds.out_full}
} else {
    set_clock_gating -cells ICGx1_ASAP7_75t_L -max_bits 64
}

# Read the functional constraints
set mode func
read_sdc -read_dir /opt/signoff constraints/$top.sdc

# Count port budgets from the registers' clock edge, as sign-off does after the tree
foreach clock [all_clocks] {
    set_clock_latency 0 $clock
}

# Build, keeping the inner stages for equivalence
file delete -force $out/stages
synthesize -stages $out/stages
write_netlist $out/synth.v
report_results > $out/results.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt
write_register_record $out/registers.tsv

# Count cells, threshold mix and gated flops
set cells 0
set area 0.0
set slvt 0
set flops 0
set gated 0
set macros {}
foreach cell [get_cells *] {
    set kind [get_property $cell ref_name]
    if {[string match fakeram* $kind] || $kind eq "zrop_tile"} {
        lappend macros $kind
        continue
    }
    incr cells
    set area [expr {$area + [get_property $cell area]}]
    if {[string match *_ASAP7_75t_SL $kind]} {
        incr slvt
    }
    if {[string match DFF* $kind]} {
        incr flops
        set clock_net [get_nets -of_objects [get_pins [get_full_name $cell]/CLK]]
        foreach pin [get_pins -of_objects $clock_net] {
            if {[get_property $pin direction] eq "output" && [string match ICG* [get_property [$pin instance] ref_name]]} {
                incr gated
            }
        }
    }
}

# Take the worst slack, raw and by the estimate of the layout
set slack [worst_slack -max]
set estimate ""
set handle [open $out/estimate.txt]
foreach {match value} [regexp -all -inline {slack (-?[0-9.]+)} [read $handle]] {
    if {$estimate eq "" || $value < $estimate} {
        set estimate $value
    }
}
close $handle

# Write the summary
set lines [list "top $top" "lanes [expr {$lanes eq "" ? "default" : $lanes}]" "cells $cells"]
lappend lines [format "area_um2 %.1f" $area]
lappend lines [format "slvt_pct %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
lappend lines "flops $flops"
lappend lines [format "gated_pct %.1f" [expr {100.0 * $gated / max($flops, 1)}]]
lappend lines [format "estimate_slack_ps %.1f" $estimate]
lappend lines [format "worst_slack_ps %.1f" $slack]
foreach kind [lsort -unique $macros] {
    lappend lines "macro $kind [llength [lsearch -all $macros $kind]]"
}
set handle [open $out/summary.txt w]
puts $handle [join $lines "\n"]
close $handle
puts "synth: [join $lines {, }]"
