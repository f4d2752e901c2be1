# The timer's netlist reader cannot parse a parameter on a cell, and the
# reader leaves the slice's defaults and even its genvars on every tsu_slice
# instance. All of them are dropped, since the slices are black boxes.
set names {}
foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [tee -q -s result.string dump t:tsu_slice]] {
    lappend names $name
}
foreach name [lsort -unique $names] {
    setparam -unset $name t:tsu_slice
}
