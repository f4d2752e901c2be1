# Slice and register balance, then timing repair on the built tree

# Copies sized to the slices
# Each copy's branches are sized so that its registers arrive, at SS, where
# the registers of the slices at the same column do: the slice pins' arrival
# plus the middle of the slice's insertion range in its Liberty model. The
# sizes then hold at FF too, since the copy has the slice's cells and wires.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(TSU_ROOT)/flow/lib/clock_branches.tcl

proc insertion_delay {lib_file kind} {
    set handle [open $lib_file]
    set text [read $handle]
    close $handle
    set pattern {pin\("clk"\).*?KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]*)"\)}
    if {![regexp [string map [list KIND $kind] $pattern] $text -> value]} {
        error "no $kind clock tree path on clk in $lib_file"
    }
    return $value
}
set insertion [dict create]
foreach corner {slow fast} {
    set lib [lsearch -inline $::env([string toupper $corner]_LIB_FILES) */tsu_slice_$corner.lib]
    dict set insertion $corner [expr {([insertion_delay $lib min] + [insertion_delay $lib max]) / 2}]
}

proc mean_of {values} {
    return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

set block [ord::get_db_block]
foreach column {0 1 2 3} {
    if {[$block findNet clk_copy_net_$column] eq "NULL"} {
        continue
    }
    set column_net [$block findNet clk_slice_column_net_$column]
    set slice_pins {}
    foreach iterm [sink_pins $column_net] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend slice_pins [get_pins [[$iterm getInst] getName]/clk]
        }
    }
    set target [expr {[mean_of [lmap pin $slice_pins {get_property $pin arrival_max_rise}]] + [dict get $insertion slow]}]
    set fast_target [expr {[mean_of [lmap pin $slice_pins {get_property $pin arrival_min_rise}]] + [dict get $insertion fast]}]
    set worst_before 0.0
    set worst_after 0.0
    set sinks {}
    foreach branch [$block getInsts] {
        if {![string match clock_copy_${column}_free_*_branch [$branch getName]]} {
            continue
        }
        lassign [size_branch $branch $target] before after
        set worst_before [expr {max($worst_before, $before)}]
        set worst_after [expr {max($worst_after, $after)}]
        lappend sinks {*}[branch_sinks $branch]
    }
    puts [format "clk copy at column %d: %d registers to %.1f ps at SS, at most %.1f ps from it before sizing and %.1f after; mean %.1f ps at SS, %.1f ps at FF against %.1f" \
        $column [llength $sinks] $target $worst_before $worst_after [mean_arrival $sinks] \
        [mean_of [lmap pin $sinks {get_property $pin arrival_min_rise}]] $fast_target]
}

set engine_inputs [get_ports -filter "direction == input" {prod_* cons_*}]
foreach corner {slow fast} path_delay {max min} {
    set path [lindex [find_timing_paths -path_delay $path_delay -corner $corner -from $engine_inputs] 0]
    puts [format "Engine inputs: worst %s slack %.1f ps at %s" [expr {$path_delay eq "max" ? "setup" : "hold"}] [get_property $path slack] $corner]
}
global_connect

# Timing repair
# The SDC is read again with the tree built, so the port budgets count from
# the mean clock arrival of the registers. Hold is repaired at both corners.
# The 3,000 engine input bits were 53 ps short of hold at FF before repair
# on run L's placement, and buffers alone took 11,216 to mend them, more than
# the stock limit of 20% of the instances (RSZ-0060 at 6,081). On the views
# of routed slice run 9 they were 56.6 ps short, and 40% stopped the repair
# at 12,238 buffers (RSZ-0060), so the limit is 60% until the slice takes
# this margin into its own netlist (design review R48). The smallest delay
# cell is freed for this repair, as in the slice.
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set delay_cells [get_lib_cells */HB1xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing_helper -max_buffer_percent 60
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
