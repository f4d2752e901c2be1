# tsu_slice functional mode, read ahead of tsu_slice.sdc
set tsu_mode func

# SCAN_CFG and MBIST_CTRL are clear in functional operation.
set_case_analysis 0 [get_ports test_mode]
# Case analysis stops at flops, so the synchronized copy is held as well.
set_case_analysis 0 [get_pins -of_objects [get_nets test_mode_synced] -filter {direction == output}]
# MBIST_CTRL is clear, so the ports own the SRAMs.
set_case_analysis 0 [get_ports mbist_en]
# No shifting in functional operation.
set_case_analysis 0 [get_ports scan_en]
