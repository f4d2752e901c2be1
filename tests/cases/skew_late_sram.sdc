# Bad input for the skew check: the leaf buffer in front of one SRAM's clock
# pin is derated 20 times late, so that SRAM is clocked far behind the
# registers. The leaf must drive nothing else, or registers would move too.
set sram [lindex [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] 0]
set leaf_net [get_nets -of_objects [get_pins [get_full_name $sram]/clk]]
set leaf [get_pins -of_objects $leaf_net -filter "direction == output"]
set loads [get_pins -of_objects $leaf_net -filter "direction == input"]
if {[llength $leaf] != 1 || [llength $loads] != 1} {
    error "the clock pin of [get_full_name $sram] has no leaf of its own"
}
set_timing_derate -late -cell_delay 20 [get_cells -of_objects $leaf]
