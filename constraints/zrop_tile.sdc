# zrop_tile constraints

# Pick the mode
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {![info exists mode]} {
    set mode func
}
if {$mode eq "func"} {
    set clk_period 889
} elseif {$mode eq "shift"} {
    set clk_period 10000
} else {
    error "zrop_tile.sdc: unknown mode $mode"
}

# Clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Scan enable
if {$mode eq "func"} {
    # Hold scan_en low in functional mode, so the scan muxes and clock-gate test pins pass functional data.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Hold scan_en high in shift mode, so every flop takes its scan input and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
# A top repeater drives each input. Each output sees a repeater and about 50 um of top wire (10 fF).
# Timing views are written with views set to 1 and no drivers, because a driving cell on clk would be counted into every arc.
if {![info exists views] || !$views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Output slew
# Output ports carry no Liberty limit of their own, so repair would leave their drivers weak.
# 100 ps keeps the edge that the next level's wire starts from as sharp as that of a register
# next to its pin.
set_max_transition 100 [all_outputs]

# Port budgets from the mean clock arrival
# Every tile port is a register, and so is its partner at the top, apart from the cache SRAM.
# A crossing path has the period (889 ps) less 27 ps of uncertainty. The top takes 500 ps of it
# for its clock-to-output (55 ps), up to 250 um of spine wire with repeaters (250 ps) and its
# load-enable or select logic, and the tile keeps 362 ps from pin to register, setup included.
# The earliest change at an input is the top's fast-corner clock-to-output (26 ps), less
# derate and skew: 20 ps.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Feeder
# fd_plane comes from the input stage's entry registers through the feeder's select, which
# takes 25 ps of the same 500 ps.
set_input_delay {*}$core -max 500 [get_ports -filter "direction == input" fd_*]
set_input_delay {*}$core -min 20 [get_ports -filter "direction == input" fd_*]
set_output_delay {*}$core -max 500 [get_ports fd_credit]
set_output_delay {*}$core -min 0 [get_ports fd_credit]

# Cache SRAM
# Read data comes straight from the macro beside the tile: 218 ps clock-to-output, 240 ps
# derated, and up to 100 um of wire (60 ps), so 300 ps. The macro clock leads the registers
# by about 50 ps, which is kept as margin. The earliest change is 218 ps less the 10% derate
# and the 50 ps lead: 146 ps, taken as 100 ps.
set_input_delay {*}$core -max 300 [get_ports ram_rdata*]
set_input_delay {*}$core -min 100 [get_ports ram_rdata*]
# The macro samples 50 ps early and needs 50 ps of setup (55 ps derated). The fill select
# mux (25 ps) and up to 100 um of wire (60 ps) come before it: 190 ps, taken as 250 ps.
# That leaves the tile about 600 ps. Hold at the macro is met by its clock arrival at the top.
set_output_delay {*}$core -max 250 [get_ports -filter "direction == output" ram_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" ram_*]

# Miss queue
set_input_delay {*}$core -max 500 [get_ports -filter "direction == input" mq_*]
set_input_delay {*}$core -min 20 [get_ports -filter "direction == input" mq_*]
set_output_delay {*}$core -max 500 [get_ports -filter "direction == output" mq_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" mq_*]

# Results
set_input_delay {*}$core -max 500 [get_ports rs_credit]
set_input_delay {*}$core -min 20 [get_ports rs_credit]
set_output_delay {*}$core -max 500 [get_ports -filter "direction == output" rs_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" rs_*]

# Bounds
set_input_delay {*}$core -max 500 [get_ports bd_credit]
set_input_delay {*}$core -min 20 [get_ports bd_credit]
set_output_delay {*}$core -max 500 [get_ports -filter "direction == output" bd_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" bd_*]

# Commands
set_input_delay {*}$core -max 500 [get_ports -filter "direction == input" ctl_*]
set_input_delay {*}$core -min 20 [get_ports -filter "direction == input" ctl_*]
set_output_delay {*}$core -max 500 [get_ports ctl_idle]
set_output_delay {*}$core -min 0 [get_ports ctl_idle]

# Reset
# rst_n comes from a register of the top's reset block, and the tile registers it again at
# its port.
set_input_delay {*}$core -max 500 [get_ports rst_n]
set_input_delay {*}$core -min 20 [get_ports rst_n]

# Scan
# The top's scan pins stand at the middle of its north edge, up to 370 um of wire from the
# farthest tile pin. The top takes its own 300 ps port delay and 250 ps for that wire with
# repeaters, so the scan budgets here are 550 ps. That leaves the tile 312 ps for its scan
# enable tree to every scan flop and clock gate.
# The chain is timed at the functional period like any port, so the flow closes shift without
# a mode of its own. Sign-off's shift mode then times it again at 10 ns. scan_en has a delay
# too, for a flow that leaves it free to time the shift paths.
set_input_delay {*}$core -max 550 [get_ports {scan_en scan_in}]
set_input_delay {*}$core -min 20 [get_ports {scan_en scan_in}]
set_output_delay {*}$core -max 550 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
