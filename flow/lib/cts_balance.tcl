# Branches balanced by the size of their buffers
# Every branch is sized to bring its sinks closest to the mean arrival of
# the whole tree at the slow corner.

source $::env(TSU_ROOT)/flow/lib/clock_branches.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set branches {}
set all_sinks {}
foreach inst [$block getInsts] {
    if {[string match clock_*_branch [$inst getName]]} {
        lappend branches $inst
        lappend all_sinks {*}[branch_sinks $inst]
    }
}
set target [mean_arrival $all_sinks]

set before {}
set after {}
foreach branch $branches {
    lassign [size_branch $branch $target] offset_before offset_after
    lappend before $offset_before
    lappend after $offset_after
}
puts [format "Clock tree: %d branches balanced to %.1f ps, sinks at most %.1f ps from it before and %.1f after" \
    [llength $branches] $target [tcl::mathfunc::max {*}$before] [tcl::mathfunc::max {*}$after]]
