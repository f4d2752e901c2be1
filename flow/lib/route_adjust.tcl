# Global route capacity
# The platform takes a quarter off every layer. The slice's crossbar band
# then overflowed in its middle, where the write bus and the read data of the
# left banks cross, although detailed routing has room there. M2 keeps the
# platform's margin for pin access.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M6 0.10

# M5 strips at the SRAM pin edges
# pdn.tcl leaves M5 over the first 0.6 um of each SRAM free of stripes, but a
# wire there cannot reach a pin. M4 below it is the macro's obstruction and
# supply, and the pins take planar access from the channel only. Global
# routing counted these tracks in the gcell column across each pin edge, and
# the router of run 11 dropped eight wires from them onto the macro's M4.
# The strips reach the first stripe pair, which is more than a gcell (0.57 um).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
set depth [expr {round(0.6 * $dbu)}]
set strips 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    set box [$inst getBBox]
    set clock_pin [[$inst findITerm clk] getBBox]
    if {[$box xMax] - [$clock_pin xMax] < [$clock_pin xMin] - [$box xMin]} {
        odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $depth}] [$box yMin] [$box xMax] [$box yMax]
    } else {
        odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [expr {[$box xMin] + $depth}] [$box yMax]
    }
    incr strips
}
puts "M5 strips at $strips SRAM pin edges"
