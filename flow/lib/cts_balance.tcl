# Branches balanced by the size of their buffers
# Every branch has the same levels, but not the same load or wire, so its
# branch buffer and leaves are sized to bring all its sinks closest to the
# mean arrival of the whole tree. The slow corner is the one measured.

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc branch_sinks {branch} {
    set pins {}
    foreach leaf_pin [sink_pins [[$branch findITerm Y] getNet]] {
        foreach sink [sink_pins [[[$leaf_pin getInst] findITerm Y] getNet]] {
            lappend pins [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
        }
    }
    return $pins
}

proc worst_offset {pins target} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, abs([get_property $pin arrival_max_rise] - $target))}]
    }
    return $worst
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# A swapped buffer leaves its nets without parasitics until they are
# estimated again, and timing would then read them as bare pins.
proc estimate_nets {nets} {
    foreach net $nets {
        est::estimate_parasitic_net [get_nets [$net getName]]
    }
}

proc sink_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

set block [ord::get_db_block]
set branches {}
foreach inst [$block getInsts] {
    if {[string match clock_*_branch [$inst getName]]} {
        lappend branches $inst
    }
}
set all_sinks {}
set sinks_of [dict create]
foreach branch $branches {
    set pins [branch_sinks $branch]
    dict set sinks_of $branch $pins
    lappend all_sinks {*}$pins
}
set target [mean_arrival $all_sinks]

# Sizes from slow to fast
set db [ord::get_db]
set branch_sizes [lmap size {2 3 4f 5 6f 8 10 12f 16f 24} {$db findMaster BUFx${size}_ASAP7_75t_L}]
set leaf_sizes [lmap size {3 4f 6f 8} {$db findMaster BUFx${size}_ASAP7_75t_L}]
set before {}
set after {}
foreach branch $branches {
    set pins [dict get $sinks_of $branch]
    set leaves [lmap pin [sink_pins [[$branch findITerm Y] getNet]] {$pin getInst}]
    set nets [list [[$branch findITerm A] getNet] [[$branch findITerm Y] getNet]]
    foreach leaf $leaves {
        lappend nets [[$leaf findITerm Y] getNet]
    }
    lappend before [worst_offset $pins $target]
    set best ""
    foreach leaf_master $leaf_sizes {
        foreach leaf $leaves {
            $leaf swapMaster $leaf_master
        }
        foreach branch_master $branch_sizes {
            $branch swapMaster $branch_master
            estimate_nets $nets
            set error [worst_offset $pins $target]
            if {$best eq "" || $error < [lindex $best 0]} {
                set best [list $error $branch_master $leaf_master]
            }
        }
    }
    lassign $best error branch_master leaf_master
    $branch swapMaster $branch_master
    foreach leaf $leaves {
        $leaf swapMaster $leaf_master
    }
    estimate_nets $nets
    lappend after [worst_offset $pins $target]
}
puts [format "Clock tree: %d branches balanced to %.1f ps, sinks at most %.1f ps from it before and %.1f after" \
    [llength $branches] $target [tcl::mathfunc::max {*}$before] [tcl::mathfunc::max {*}$after]]
