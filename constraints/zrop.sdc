# zrop constraints

# Pick the mode
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {![info exists mode]} {
    set mode func
}
if {$mode eq "func"} {
    set clk_period 889
    set pclk_period 5000
} elseif {$mode eq "shift"} {
    set clk_period 10000
    set pclk_period 10000
} else {
    error "zrop.sdc: unknown mode $mode"
}

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# SRAM macros
# The SRAMs have a typical view only, so their own arcs carry 10% in place of the 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Scan enable
if {$mode eq "func"} {
    # Hold scan_en low in functional mode, so the scan muxes and clock-gate test pins pass functional data.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Hold scan_en high in shift mode, so every flop takes its scan input and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
# Timing views are written with views set to 1 and no drivers, because a driving cell on clk would be counted into every arc.
if {![info exists views] || !$views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Output slew
# Output ports carry no Liberty limit of their own, so repair would leave their drivers weak.
# 100 ps keeps the edge that the next level's wire starts from as sharp as that of a register
# next to its pin.
set_max_transition 100 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Quad link
set quad_in [get_ports -filter "direction == input" quad_*]
set quad_out [get_ports -filter "direction == output" quad_*]
set_input_delay {*}$core -max 356 $quad_in
set_input_delay {*}$core -min 0 $quad_in
set_output_delay {*}$core -max 356 $quad_out
set_output_delay {*}$core -min 0 $quad_out

# Result link
set res_in [get_ports -filter "direction == input" res_*]
set res_out [get_ports -filter "direction == output" res_*]
set_input_delay {*}$core -max 356 $res_in
set_input_delay {*}$core -min 0 $res_in
set_output_delay {*}$core -max 356 $res_out
set_output_delay {*}$core -min 0 $res_out

# Memory links
set mem_in [get_ports -filter "direction == input" mem_*]
set mem_out [get_ports -filter "direction == output" mem_*]
set_input_delay {*}$core -max 444 $mem_in
set_input_delay {*}$core -min 0 $mem_in
set_output_delay {*}$core -max 444 $mem_out
set_output_delay {*}$core -min 0 $mem_out

# Bound port
set zcull_in [get_ports -filter "direction == input" zcull_*]
set zcull_out [get_ports -filter "direction == output" zcull_*]
set_input_delay {*}$core -max 578 $zcull_in
set_input_delay {*}$core -min 0 $zcull_in
set_output_delay {*}$core -max 578 $zcull_out
set_output_delay {*}$core -min 0 $zcull_out

# APB
set apb_in [get_ports -filter "direction == input" apb_*]
set apb_out [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb -max 2000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 2000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Scan
# The scan pins stand at the middle of the north edge. A tile's scan budgets are these 300 ps
# plus 250 ps for up to 370 um of wire between the pins and the farthest tile.
# The chains are timed at the functional period like any port, so the flow closes shift without
# a mode of its own. The flow frees scan_en from the case analysis above and closes its tree at
# the same period, and the flat timing check reports it.
set core_scan_in_names {scan_en}
set core_scan_out_names {}
foreach chain {0 2 3 4 5 6 7 8 9} {
  lappend core_scan_in_names "scan_in\[$chain\]"
  lappend core_scan_out_names "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in_names]
set core_scan_out [get_ports $core_scan_out_names]
set_input_delay {*}$core -max 300 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 300 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
# Time chain 1 on pclk, because it holds the pclk flops and ends on one.
set_input_delay {*}$apb -max 300 [get_ports {scan_in[1]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$apb -max 300 [get_ports {scan_out[1]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[1]}]

# Core reset
# Clock the raw reset at the pin so that its path is timed, then bound it.
set_input_delay {*}$core 0 [get_ports rst_n]
# Bound rst_n to one core period: it is asynchronous and only enters two synchronizers, one on clk and one on pclk.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# Leave hold on rst_n unchecked, since the synchronizer takes either edge at any phase.
set_false_path -hold -from [get_ports rst_n]

# APB reset
set_input_delay {*}$apb 0 [get_ports presetn]
# Bound presetn to one core period: it is asynchronous and only enters two synchronizers, one on pclk and one on clk.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports presetn]
# Leave hold on presetn unchecked, since the synchronizer takes either edge at any phase.
set_false_path -hold -from [get_ports presetn]

# Crossings between clk and pclk
# Bound every path from clk to pclk to one core period: each enters a synchronizer, or is data held steady until a synchronized request or acknowledge loads it.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
# Bound every path from pclk to clk the same way, for the same reason.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
# Leave hold between the clocks unchecked, since they have no phase relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Leave hold from pclk to clk unchecked for the same reason.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
