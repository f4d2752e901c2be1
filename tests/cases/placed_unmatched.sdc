# Bad input for flow/lib/check_placed.tcl: the slice constraints and one
# more on a port that the slice does not have
source sdc/tsu_slice.sdc
set_input_delay -clock clk -max 550 [get_ports prod_rsv_vaild*]
