# Tile settings

# Setup
set design zrop_tile
set thread_count 4
set vt_flavours {L R SL}
# Clock gates stay at ICGx1 and ICGx2, so that the tree is buffered behind a gate
# rather than loading the trunk with a large gate's clock pin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set hold_cells {}
set macro_lefs {}
set macro_libs {slow {} typical {} fast {}}
# scan_en stays free of its case analysis so that the flow repairs hold on
# the shift paths too. Sign-off's modes hold it at 0 or 1.
set free_ports {scan_en}
set clock_wire_layer M5

# Floorplan
# The long side faces the spine, and its width sets the pitch of the tile
# columns at the top. The height holds the routed area of the tile built from
# commit eab1e2a (cells, taps, tree and repairs) at 58 %, rounded to the
# nearest two rows.
set routed_area 3546
set target_utilization 0.58
set core_margin 1.08
set die_width 95.04
set core_height [expr {$routed_area / $target_utilization / ($die_width - 2 * $core_margin)}]
set die_height [format %.3f [expr {round(($core_height + 2 * $core_margin) / 0.54) * 0.54}]]
set die_area [list 0 0 $die_width $die_height]
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 20
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4

set power_pin_layer M6
set power_straps {
  M5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
}
set power_connects {{M1 M2} {} {M2 M5} {} {M5 M6} {}}

set pin_layers {M3 M5}
# Groups from west to east along the spine edge, in microns. ram_ sits over
# the centre of the cache column below the tile, which holds both caches of
# the tile's column back to back (30.8 um to 64.2 um of the tile).
set pin_groups {
  fd_   {fd_*}                     bottom  1.0 25.0
  ram_  {ram_*}                    bottom 27.0 68.0
  ctl   {clk rst_n scan_* ctl_*}   bottom 68.5 71.0
  mq_   {mq_*}                     bottom 71.5 78.0
  rs_   {rs_*}                     bottom 78.5 84.0
  bd_   {bd_*}                     bottom 84.5 94.0
}

set scan_enable_port scan_en
set scan_chains {
  {scan_in scan_out *}
}
set scan_chain_end_avoid {}
# SDFH has only QN, as DFFHQN has, so those swap straight. A flop with Q
# gets an inverter on D to keep its output's polarity.
set scan_flop_map {
  DFFHQNx1 SDFHx1 same
  DFFHQNx2 SDFHx2 same
  DFFHQNx3 SDFHx3 same
  DFFHQx4  SDFHx4 inverted
}

# Place
set anchored_ports {}
set place_density 0.66
set placement_keep_resize 1
set stitch_band_height 5.4
set repair_setup_margin 0

# Clock
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
set hold_margin 10

# Route
set routing_adjustment 0.25
set filler_cells {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}

# Eco
set eco_setup_margin 0
set eco_vt_swap 0

# Checks
# The floorplan check reads the placed layout, which lies about two points
# below the routed utilization that the 58 % is set for, since the tree and
# the repairs come later.
set utilization_tolerance 2.5
