# tsu_slice constraints, in ps and fF

# Each sign-off mode sets tsu_mode and its case analysis in its own file,
# read first. Read alone, this is the flow's SDC, with scan_en and test_mode
# free so that shift paths get hold repair.
if {![info exists tsu_mode]} {
    set tsu_mode flow
}

# clk and ring_clk
# In shift the tester drives clk and ring_clk with the same 10 ns edges, so
# the two are one synchronous pair there and nothing between them is excepted.
set clk_period [expr {$tsu_mode eq "shift" ? 10000 : 1111}]
set ring_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so it gets twice the derate at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Drive and load at every port
# The hand-off views are written with tsu_views set and no driving cell,
# since the timing model would count the driver into every arc.
if {![info exists tsu_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Producer and consumer ports
# The unit budget (500 ps in, 445 ps out) less 50 ps for the top's port
# buffer and the wire to the slice pin.
set engine_inputs [get_ports -filter {direction == input} {prod_* cons_*}]
set engine_outputs [get_ports -filter {direction == output} {prod_* cons_*}]
set_input_delay {*}$clk_edge -max 550 $engine_inputs
set_input_delay {*}$clk_edge -min 0 $engine_inputs
set_output_delay {*}$clk_edge -max 495 $engine_outputs
set_output_delay {*}$clk_edge -min 0 $engine_outputs

# Credit and MBIST ports
# Registered on both sides, so the slice keeps 35% of the period and the top
# the other 65%.
set level [expr {0.65 * $clk_period}]
set top_inputs [get_ports -filter {direction == input} {crd_* mbist_cmd_*}]
set top_outputs [get_ports -filter {direction == output} {crd_* mbist_*}]
set_input_delay {*}$clk_edge -max $level $top_inputs
set_input_delay {*}$clk_edge -min 0 $top_inputs
set_output_delay {*}$clk_edge -max $level $top_outputs
set_output_delay {*}$clk_edge -min 0 $top_outputs

# Scan ports
# The chain ends are registered too, so they follow the same split.
set_input_delay {*}$clk_edge -max $level [get_ports {scan_en scan_in*}]
set_input_delay {*}$clk_edge -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$clk_edge -max $level [get_ports scan_out*]
set_output_delay {*}$clk_edge -min 0 [get_ports scan_out*]

# Register ring
set ring_level [expr {0.65 * $ring_period}]
set_input_delay {*}$ring_edge -max $ring_level [get_ports ring_in_*]
set_input_delay {*}$ring_edge -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_edge -max $ring_level [get_ports ring_out_*]
set_output_delay {*}$ring_edge -min 0 [get_ports ring_out_*]

# Resets
# In shift the tester drives the resets, which reach the registers directly
# in test mode, so they are inputs of the 10 ns clocks with the split of the
# scan ports. Through capture the scan procedure holds them high.
if {$tsu_mode eq "shift"} {
    set_input_delay {*}$clk_edge -max $level [get_ports rst_n]
    set_input_delay {*}$clk_edge -min 0 [get_ports rst_n]
    set_input_delay {*}$ring_edge -max $level [get_ports ring_rst_n]
    set_input_delay {*}$ring_edge -min 0 [get_ports ring_rst_n]
} else {
    # Otherwise the pins assert asynchronously and are released through
    # tsu_reset_sync, so each is bounded like a crossing.
    set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
    if {$tsu_mode eq "flow"} {
        # The flow repairs hold and removal from the pins as shift times
        # them. Slice run 9 missed removal in shift by 8.1 ps at FF from
        # ring_rst_n to its synchronizer, which the flow had not seen. Only
        # the minimum is set, since a maximum input delay would count
        # against the bound above (-55.9 ps on run 9 from rst_n).
        set_input_delay {*}$clk_edge -min 0 [get_ports rst_n]
        set_input_delay {*}$ring_edge -min 0 [get_ports ring_rst_n]
    } else {
        # The release is resynchronized, so the pin has no hold relation to
        # a clock.
        set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
    }
}

# Static inputs
# slice_id is tied at the top and differs between instances, so no value can
# be held here. Its paths are bounded to one clk period.
set_max_delay 1111 -ignore_clock_latency -from [get_ports slice_id*]
# A tied strap never races a clock edge.
set_false_path -hold -from [get_ports slice_id*]

# mbist_en comes from the TAP's MBIST_CTRL and passes tsu_sync in the slice.
set_max_delay 1111 -ignore_clock_latency -from [get_ports mbist_en]
# The synchronizer takes care of the hold side.
set_false_path -hold -from [get_ports mbist_en]

if {$tsu_mode eq "flow"} {
    # test_mode is held in every sign-off mode. Left free here, it is bounded
    # like the other static inputs so that both values are repaired.
    set_max_delay 1111 -ignore_clock_latency -from [get_ports test_mode]
    # Static during operation, so there is no hold relation to a clock.
    set_false_path -hold -from [get_ports test_mode]

    # The scan inputs only move in the slow shift cycles, where the slice has
    # 3.5 ns of the 10 ns period. Without this the flow would try to fan
    # scan_en out to every scan flop within 389 ps. Hold stays timed. The
    # chain ends keep the 389 ps that the sign-off modes give them, since
    # slice run 11, repaired only to the shift budget, missed it at
    # scan_out[7] by 109.9 ps at SS.
    set shift_inside [expr {$level + 0.35 * 10000}]
    set_max_delay $shift_inside -from [get_ports {scan_en scan_in*}]
}

# Crossings between clk and ring_clk
# Outside shift the two clocks are asynchronous. What crosses is the
# configuration copy with its publish, taken and request levels, and the error
# count with its request and acknowledge: levels through tsu_sync, data held
# still under a synchronized level. Every path between the two clocks is
# bounded to one clk period.
if {$tsu_mode ne "shift"} {
    set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
    set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
    # Synchronized or held still, so no hold relation exists across the pair.
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
} else {
    # While shifting, scan_en selects every scan flop's scan input, and the
    # synchronizers are in no chain, so what crosses between the two clocks
    # on a functional data pin is never kept. Hold is left out on exactly
    # those pins. The chain hops between the clocks reach scan inputs through
    # lockup latches and stay timed.
    foreach {launch capture} {ring_clk clk clk ring_clk} {
        set data_pins [get_pins -of_objects [all_registers -edge_triggered -clock $capture] -filter "lib_pin_name == D"]
        set_false_path -hold -from [get_clocks $launch] -to $data_pins
    }
}
