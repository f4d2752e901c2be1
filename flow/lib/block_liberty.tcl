# Timing model of a block at one corner: VIEW_ODB, VIEW_SPEF (unset before
# routing), VIEW_SDC, VIEW_CORNER (SS, TT or FF) and VIEW_LIB
# One corner a session, since with several loaded every model got the slow
# corner's clock-to-output.

set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(VIEW_CORNER)
foreach lib [lsort [glob $platform/asap7sc7p5t_*VT_${corner}_nldm_2*.lib*]] {
    read_liberty $lib
}
# The SRAM has a typical view only, which every corner shares.
read_liberty $platform/fakeram_256x128.lib
read_db $::env(VIEW_ODB)

# Parasitics
# A database from before routing has no SPEF, so its wires are estimated from
# placement for a preliminary view, with the clock on M5 as the slice's tree
# is.
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
    set estimated 0
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    set estimated 1
}

set ::clock_tree_built 1
set ::tsu_views 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Functional view
# test_mode is held at 0, as in func and mbist. Left free, the model carried
# the scan-test path from each reset pin through its synchronizer's bypass to
# every register (561 ps at SS), which the top's 1,111 ps reset bound cannot
# take at the far slices, although in those modes the pins reach only the
# synchronizers. In shift the reset pins have 10 ns and are timed through
# the bypass by the flat timing, and capture holds them inactive.
# Case analysis stops at flops, so the synchronized copy is held as well.
if {[llength [get_ports -quiet test_mode]] > 0} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_pins -of_objects [get_nets test_mode_synced] -filter {direction == output}]
}

# The model holds the insertion delay from the clock pin, without a source
# latency.
set_clock_latency -source 0 [all_clocks]
if {$estimated} {
    estimate_parasitics -placement
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIB)]] $::env(VIEW_LIB)
