# tsu_slice scan shift mode, read ahead of tsu_slice.sdc
set tsu_mode shift

# SCAN_CFG sets test_mode for the whole scan test.
set_case_analysis 1 [get_ports test_mode]
# Case analysis stops at flops, so the synchronized copy is held as well.
set_case_analysis 1 [get_pins -of_objects [get_nets test_mode_synced] -filter {direction == output}]
# The tester holds scan_en high while it shifts.
set_case_analysis 1 [get_ports scan_en]

# mbist_en is not held: MBIST_CTRL is independent of SCAN_CFG, so both of its
# values are timed in this mode.
