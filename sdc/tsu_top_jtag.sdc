# tsu_top JTAG mode, read ahead of tsu_top.sdc
set tsu_mode jtag

# No shifting while the TAP is operated.
set_case_analysis 0 [get_ports scan_en]

# test_mode and mbist_en are not held: the TAP writes them in this mode, so
# both values of each, and their crossings into clk, are timed here. The
# slice's models hold test_mode at 0, so its crossing into the slices is
# timed on the netlists by the flat timing.
