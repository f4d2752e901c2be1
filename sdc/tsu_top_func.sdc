# tsu_top functional mode, read ahead of tsu_top.sdc
set tsu_mode func

# SCAN_CFG and MBIST_CTRL are clear in functional operation. The TAP
# registers that hold them drive the nets test_mode and mbist_en.
set_case_analysis 0 [get_pins -of_objects [get_nets test_mode] -filter {direction == output}]
# MBIST_CTRL is clear, so the ports own the SRAMs.
set_case_analysis 0 [get_pins -of_objects [get_nets mbist_en] -filter {direction == output}]
# No shifting in functional operation.
set_case_analysis 0 [get_ports scan_en]
