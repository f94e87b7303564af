# zrop flow constraints

# Scan enable
# The flow reads these after constraints/zrop.sdc and frees scan_en from its case analysis, so
# that the tree behind scan_en is built and timed. Leave its paths into pclk registers out in
# the flow: the crossing bound would count the whole clk tree into their launch and none into
# their capture, and sign-off holds scan_en steady in both modes, so that no such path exists
# there.
set_false_path -from [get_ports scan_en] -to [get_clocks pclk]
