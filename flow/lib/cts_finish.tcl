# Branches balanced, then timing repair with the built tree and the port
# budgets measured on it

source $::env(TSU_ROOT)/flow/lib/cts_balance.tcl

# Port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(TSU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1

# Port hold margin
# The top copies the slice's insertion for its own registers to within
# 20 ps, so the prod_ and cons_ ports are repaired with 20 ps of hold margin
# against the 10 ps of HOLD_SLACK_MARGIN elsewhere. Their minimum delays are
# 10 ps earlier during repair only, and the SDC's own values come back after.
set clk_edge [at_mean_arrival clk]
set engine_inputs [get_ports -filter {direction == input} {prod_* cons_*}]
set engine_outputs [get_ports -filter {direction == output} {prod_* cons_*}]
set_input_delay {*}$clk_edge -min -10 $engine_inputs
set_output_delay {*}$clk_edge -min -10 $engine_outputs

# Setup over every violating endpoint, then hold
# The platform bars every xp cell to ease congestion, and the HB delay cells
# with them. Only the smallest one is freed, for this repair. With all four
# freed, hold repair put 238 ps delay cells on port inputs that had 390 ps of
# setup budget, and setup fell from -24 to -77 ps.
set ::env(TNS_END_PERCENT) 100
set delay_cells [get_lib_cells */HB1xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing_helper
set_dont_use $delay_cells

set_input_delay {*}$clk_edge -min 0 $engine_inputs
set_output_delay {*}$clk_edge -min 0 $engine_outputs

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach side {input output} ports [list $engine_inputs $engine_outputs] {
    set paths [find_timing_paths -path_delay min -[expr {$side eq "input" ? "from" : "to"}] $ports]
    puts [format "Clock tree: worst hold at the %s ports %.1f ps" $side [get_property [lindex $paths 0] slack]]
}
