# Macro clock pins back on the register tree, then timing repair with the
# built tree and the port budgets measured on it

set block [ord::get_db_block]

# Leaf buffers of each clock: tree buffers that drive register clock pins
# directly, none of them through a clock gate
proc leaf_buffers {root_net} {
    set leaves {}
    set pending [list $root_net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set registers 0
        set gates 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                # Dummy loads of the tree drive nothing
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[string match ICG* $master]} {
                incr gates
            } else {
                incr registers
            }
        }
        if {$registers && !$gates && $net ne $root_net} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend leaves [$iterm getInst]
                }
            }
        }
    }
    return $leaves
}

# Each macro clock pin is clocked with the registers that launch into it,
# the collar's gated registers beside it: three copies of a leaf buffer in
# series, fed from the clock net of the nearest clock gate, stand for the
# gate and its gated tree. Hung on a leaf of the register tree, the SRAM was
# clocked 73 ps after those registers at FF, and hold repair then packed
# 4,238 delay cells into the channels, which global routing could not clear.
set dbu [$block getDbUnitsPerMicron]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
proc nearest {insts px py} {
    set found ""
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$found eq "" || $distance < $best} {
            set found $inst
            set best $distance
        }
    }
    return [list $found $best]
}
set count 0
foreach entry $::macro_clock_pins {
    lassign $entry iterm root
    set leaves [leaf_buffers [$block findNet $root]]
    if {![llength $leaves] || ![llength $gates]} {
        error "no leaf buffer or clock gate on the tree of $root"
    }
    set pin [$iterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set leaf [lindex [nearest $leaves $px $py] 0]
    lassign [nearest $gates $px $py] gate distance
    set net [[$gate findITerm CLK] getNet]
    for {set stage 0} {$stage < 3} {incr stage} {
        set buffer [odb::dbInst_create $block [$leaf getMaster] macro_clock_buffer_${count}_$stage]
        set output [odb::dbNet_create $block macro_clock_${count}_$stage]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation $px $py
        $buffer setPlacementStatus PLACED
        set net $output
    }
    $iterm connect $net
    puts [format "Clock tree: %s after a copy of %s, fed beside %s, %.1f um away" [[$iterm getInst] getName] \
        [[$gate getMaster] getName] [$gate getName] [expr {double($distance) / $dbu}]]
    incr count
}
global_connect

# Port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(TSU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1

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

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
