# Spine-end pins of tsu_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spine between the two slice rows
set spine_low 0
set spine_high [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tsu_slice"} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set spine_low [expr {max($spine_low, [$box yMax])}]
    } else {
        set spine_high [expr {min($spine_high, [$box yMin])}]
    }
}
set low [expr {double($spine_low) / $dbu + 0.5}]
set high [expr {double($spine_high) / $dbu - 0.5}]
set middle [expr {($low + $high) / 2}]

proc port_names {pattern} {
    return [lmap port [get_ports $pattern] {get_name $port}]
}

# Left end
# clk enters in the middle of the spine end, and the TAP, the ring head and
# tail sit right behind these pins.
set_io_pin_constraint -region left:[expr {$middle - 0.3}]-[expr {$middle + 0.3}] -pin_names clk
set left_ports [port_names {rst_n ring_clk ring_rst_n jtag_* ring_in_* ring_out_* scan_en}]
foreach chain {0 1 2 3 8 9 10 11} {
    lappend left_ports scan_in\[$chain\] scan_out\[$chain\]
}
set_io_pin_constraint -region left:$low-$high -pin_names $left_ports

# Right end
# Chains of slices 2, 3, 6 and 7 have their pins at the right end.
set right_ports {}
foreach chain {4 5 6 7 12 13 14 15} {
    lappend right_ports scan_in\[$chain\] scan_out\[$chain\]
}
set_io_pin_constraint -region right:$low-$high -pin_names $right_ports
