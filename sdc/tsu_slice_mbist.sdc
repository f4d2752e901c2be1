# tsu_slice MBIST mode, read ahead of tsu_slice.sdc
set tsu_mode mbist

# MBIST_CTRL hands the SRAMs to the collars for the whole test.
set_case_analysis 1 [get_ports mbist_en]
# SCAN_CFG stays clear during MBIST. test_mode 1 with mbist_en 1 is timed
# in capture mode, at the same period.
set_case_analysis 0 [get_ports test_mode]
# Case analysis stops at flops, so the synchronized copy is held as well.
set_case_analysis 0 [get_pins -of_objects [get_nets test_mode_synced] -filter {direction == output}]
# No shifting during MBIST.
set_case_analysis 0 [get_ports scan_en]
