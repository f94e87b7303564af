# zrop scan enable timing

# Scan enable into pclk registers
# The flow reads this after constraints/zrop.sdc with scan_en freed from its case analysis, and the
# flat timing check does the same. Time the pclk registers' scan enable from pclk, with the same
# 300 ps at the port, because from clk the crossing bound would count the whole clk tree into the
# launch and almost none into the capture.
set_input_delay {*}$apb -max 300 -add_delay [get_ports scan_en]
set_input_delay {*}$apb -min 0 -add_delay [get_ports scan_en]
# Leave out the launch from clk into pclk registers, which the pclk launch above replaces.
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]
# Leave out the launch from pclk into clk registers and the tiles, which the SDC's clk launch times.
set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]
