# Slice and register balance, then timing repair on the built tree

# Balance
# A slice clocks its registers a model insertion delay after its clock pin.
# The engine inputs reach the slices through a port buffer only, and with
# OCV on both branches they bind hold at FF: delay buffers in front of the
# register root or the slice root move all registers or all slices together
# until those inputs hold with the flow's margin. Each buffer gains about
# 9 ps of hold at FF and costs the same inputs about 18 ps of setup at SS,
# and both are printed every round.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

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
set fast_insertion [insertion_delay [lsearch -inline $::env(FAST_LIB_FILES) */tsu_slice_fast.lib] min]

proc worst_path_slack {paths} {
    set worst 1e9
    foreach path $paths {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_pins [get_pins u_slice_*/clk]
set engine_inputs [get_ports -filter "direction == input" {prod_* cons_*}]
set margin $::env(HOLD_SLACK_MARGIN)
set delay_buffers 0
for {set round 0} {$round < 24} {incr round} {
    estimate_parasitics -placement
    set hold [worst_path_slack [find_timing_paths -path_delay min -corner fast -from $engine_inputs -group_path_count 1]]
    set setup [worst_path_slack [find_timing_paths -path_delay max -corner slow -from $engine_inputs -group_path_count 1]]
    set slices 0.0
    foreach pin $slice_pins {
        set slices [expr {max($slices, [get_property $pin arrival_min_rise] + $fast_insertion)}]
    }
    puts [format "Balance round %d: engine inputs hold %.1f ps at FF, setup %.1f ps at SS, slices %.1f ps from the register mean at FF" \
        $round $hold $setup [expr {$slices - [mean_clock_arrival clk fast]}]]
    if {$round == 0} {
        if {$hold < $margin} {
            set root clk_register_root
        } elseif {$hold > $margin + 12} {
            set root clk_slice_root
        } else {
            break
        }
    } elseif {($root eq "clk_register_root" && $hold >= $margin) || ($root eq "clk_slice_root" && $hold <= $margin + 12)} {
        break
    }
    set box [[$block findInst $root] getBBox]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $root/A] \
        -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
        -buffer_name clk_balance_$delay_buffers -net_name clk_balance_net_$delay_buffers
    incr delay_buffers
}
puts "Balance: $delay_buffers delay buffers"
foreach pin $slice_pins {
    puts [format "  %s %.1f ps at SS, %.1f ps at FF" [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
puts [format "  register mean %.1f ps at SS, %.1f ps at FF" [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]
global_connect

# Timing repair
# The SDC is read again with the tree built, so the port budgets count from
# the mean clock arrival of the registers. Hold is repaired at both corners.
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
