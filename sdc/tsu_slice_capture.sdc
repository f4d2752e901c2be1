# tsu_slice at-speed capture mode, read ahead of tsu_slice.sdc
set tsu_mode capture

# SCAN_CFG sets test_mode for the whole scan test.
set_case_analysis 1 [get_ports test_mode]
# Case analysis stops at flops, so the synchronized copy is held as well.
set_case_analysis 1 [get_pins -of_objects [get_nets test_mode_synced] -filter {direction == output}]
# The capture cycles run with scan_en low.
set_case_analysis 0 [get_ports scan_en]
# The scan procedure holds both resets high through capture, and resets
# only in shift cycles.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# mbist_en is not held: MBIST_CTRL is independent of SCAN_CFG, so both of its
# values are timed in this mode.
