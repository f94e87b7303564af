# Clock tree

# Build the tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# Read the constraints again, so that port budgets count from the mean
# arrival of the built tree
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
foreach port $free_ports {
  unset_case_analysis [get_ports $port]
}
set_propagated_clock [all_clocks]
