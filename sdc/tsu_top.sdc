# tsu_top constraints, in ps and fF

# Each sign-off mode sets tsu_mode and its case analysis in its own file,
# read first. Read alone, this is the flow's SDC, with scan_en and the TAP's
# test_mode and mbist_en free so that shift paths get hold repair.
if {![info exists tsu_mode]} {
    set tsu_mode flow
}

# clk, ring_clk and tck
# In shift the tester drives clk and ring_clk with the same 10 ns edges, so
# the two are one synchronous pair there and nothing between them is excepted.
set clk_period [expr {$tsu_mode eq "shift" ? 10000 : 1111}]
set ring_period 10000
set tck_period 20000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name tck -period $tck_period [get_ports jtag_tck]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drive and load at every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Producer and consumer ports
set engine_inputs [get_ports -filter {direction == input} {prod_* cons_*}]
set engine_outputs [get_ports -filter {direction == output} {prod_* cons_*}]
set_input_delay {*}$clk_edge -max 500 $engine_inputs
set_input_delay {*}$clk_edge -min 0 $engine_inputs
set_output_delay {*}$clk_edge -max 445 $engine_outputs
set_output_delay {*}$clk_edge -min 0 $engine_outputs

# Scan ports, 40% of the period each way
set scan_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$clk_edge -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$clk_edge -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$clk_edge -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$clk_edge -min 0 [get_ports scan_out*]

# Register ring
set_input_delay {*}$ring_edge -max 5000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_edge -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_edge -max 5000 [get_ports {ring_in_ready ring_out_*}]
set_output_delay {*}$ring_edge -min 0 [get_ports {ring_in_ready ring_out_*}]

# JTAG
# Timed against the TCK edge at the pin. TDO leaves a rising-edge register
# and the next device samples it a full period later.
set_input_delay -clock tck -max 10000 [get_ports {jtag_tms jtag_tdi}]
set_input_delay -clock tck -min 0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay -clock tck -max 10000 [get_ports jtag_tdo]
set_output_delay -clock tck -min 0 [get_ports jtag_tdo]

if {$tsu_mode eq "flow"} {
    # The scan ports only move in the slow shift cycles, where 60% of the
    # 10 ns period is left inside the unit. Without this the flow would try
    # to fan scan_en out to every scan flop within 667 ps. Hold stays timed.
    set shift_inside [expr {$scan_budget + 0.6 * 10000}]
    set_max_delay $shift_inside -from [get_ports {scan_en scan_in*}]
    set_max_delay $shift_inside -to [get_ports scan_out*]
}

# Hops between clk and ring_clk
# What passes between the two clocks at the top is the scan hops through
# lockup latches. Outside shift the clocks are asynchronous, and the hops
# would be timed between a 1.111 ns and a 10 ns clock whose closest edges lie
# 1 ps apart. The hops only move in shift, where both clocks share the
# tester's 10 ns edges and the shift mode signs them off, so elsewhere they
# are bounded to one clk period.
if {$tsu_mode ne "shift"} {
    set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
    set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
}
if {$tsu_mode ni {shift flow}} {
    # Asynchronous outside shift, so no hold relation. The flow keeps hold
    # timed so that the hops get hold repair.
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
}

# Resets
# rst_n and ring_rst_n assert asynchronously and are released through
# tsu_reset_sync, here and in every slice. jtag_trst_n clears the TAP
# directly, and TMS held high keeps it in Test-Logic-Reset across a release
# that lands next to a TCK edge. Each is bounded like a crossing. In shift
# the tester drives rst_n and ring_rst_n, which reach the registers directly
# in test mode, so they are inputs of the 10 ns clocks with the scan budget
# there. Through capture the scan procedure holds them high.
if {$tsu_mode eq "shift"} {
    set_input_delay {*}$clk_edge -max $scan_budget [get_ports rst_n]
    set_input_delay {*}$clk_edge -min 0 [get_ports rst_n]
    set_input_delay {*}$ring_edge -max $scan_budget [get_ports ring_rst_n]
    set_input_delay {*}$ring_edge -min 0 [get_ports ring_rst_n]
    set crossing_resets [get_ports jtag_trst_n]
} else {
    set crossing_resets [get_ports {rst_n ring_rst_n jtag_trst_n}]
}
set_max_delay 1111 -ignore_clock_latency -from $crossing_resets
# Asynchronous assertion and resynchronized release, so no hold relation.
set_false_path -hold -from $crossing_resets

# Crossings between tck and clk
# MBIST_CTRL (mbist_en, start) and SCAN_CFG (test_mode) enter clk through
# tsu_sync or are static, and MBIST done, running and the 64 fail bits return
# through tsu_sync in the TAP. Every path between the two clocks is bounded to
# one clk period.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# Synchronized or static, so no hold relation exists across the pair.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# Mode signals into the slices
# mbist_en and test_mode leave TAP registers for every slice, where both pass
# tsu_sync into clk at the pin. test_mode also reaches the slice's ring_clk
# reset synchronizers as a static level. The slice's models are written with
# test_mode at 0 and have no arc from it, so at this level only mbist_en
# ends at a check. On the netlists, test_mode's path into each slice's
# synchronizer is bounded by the tck-to-clk crossing above.
set slice_modes [get_pins {u_slice_*/mbist_en}]
set_max_delay 1111 -ignore_clock_latency -to $slice_modes
# The slices resynchronize these, so no hold relation exists.
set_false_path -hold -to $slice_modes

# Scan inputs outside shift
# Every sign-off mode but shift holds scan_en at 0, so no scan flop takes its
# scan input. The Liberty checks on SI ignore SE, so setup from scan_in, which
# at 1.111 ns cannot reach the far slices, is left out. That nothing that
# scan_in drives is captured with scan_en at 0 is proved by the equivalence
# of the final netlists of both levels with their synthesized netlists, which
# have no scan, under scan_en = 0. Hold stays timed.
if {$tsu_mode ni {shift flow}} {
    set_false_path -setup -from [get_ports scan_in*]
}
