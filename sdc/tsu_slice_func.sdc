# tsu_slice functional mode, read ahead of tsu_slice.sdc
set tsu_mode func

# SCAN_CFG and MBIST_CTRL are clear in functional operation.
set_case_analysis 0 [get_ports test_mode]
# MBIST_CTRL is clear, so the ports own the SRAMs.
set_case_analysis 0 [get_ports mbist_en]
# No shifting in functional operation.
set_case_analysis 0 [get_ports scan_en]
