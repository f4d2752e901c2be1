# Bad input for the skew check: the clock cell in front of one group of clk
# registers is derated 20 times late, so those registers are clocked far
# behind the rest
foreach sink [all_registers -clock clk -clock_pins] {
    set driver [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
    if {[llength $driver]} {
        break
    }
}
set_timing_derate -late -cell_delay 20 [get_cells -of_objects $driver]
