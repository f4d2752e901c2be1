# tsu_slice pin sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set middle [expr {$width / 2}]

proc port_names {pattern} {
    return [lmap port [get_ports $pattern] {get_name $port}]
}

# Outer edge, facing the engines
# The credit return pins sit together just left of the middle, where the
# buffer behind them is nearest the crd_ pins on the spine edge.
set credit_pins [port_names prod_credit_*]
set producer_pins {}
foreach name [port_names prod_*] {
    if {$name ni $credit_pins} {
        lappend producer_pins $name
    }
}
set_io_pin_constraint -region top:[expr {$middle - 13}]-[expr {$middle - 1}] -pin_names $credit_pins
set_io_pin_constraint -region top:0-[expr {$middle - 13}] -pin_names $producer_pins
set_io_pin_constraint -region top:$middle-$width -pin_names [port_names cons_*]

# Spine edge, clk in its middle
set_io_pin_constraint -region bottom:[expr {$middle - 1}]-[expr {$middle + 1}] -pin_names clk
set spine_ports [port_names {crd_* ring_* mbist_* scan_* test_mode slice_id* rst_n ring_clk ring_rst_n}]
set_io_pin_constraint -region bottom:* -pin_names $spine_ports

# SRAM faces on the spine edge
# Pins in front of an SRAM would have to climb over it, so its face is closed
# and the spine pins land in the channel mouths and the gaps between pairs.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set box [$inst getBBox]
        set left [expr {double([$box xMin]) / $dbu}]
        set right [expr {double([$box xMax]) / $dbu}]
        append ::env(PLACE_PINS_ARGS) " -exclude bottom:$left-$right"
    }
}
