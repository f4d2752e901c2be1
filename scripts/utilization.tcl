# Utilization of the slice and of the top on their final databases

# Areas in um2 of one database: logic cells, taps, fill and decap, macros
# and hardened blocks, and the core.
proc areas {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set dbu [$block getDbUnitsPerMicron]
    set scale [expr {1.0 / $dbu / $dbu}]
    set sums [dict create logic 0.0 tap 0.0 fill 0.0 macro 0.0 block 0.0 cells 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$scale * [$master getWidth] * [$master getHeight]}]
        switch -- [$master getType] {
            CORE_SPACER {set kind fill}
            CORE_WELLTAP {set kind tap}
            BLOCK {set kind [expr {[$master getName] eq "tsu_slice" ? "block" : "macro"}]}
            default {set kind logic}
        }
        dict set sums $kind [expr {[dict get $sums $kind] + $area}]
        dict incr sums cells
    }
    set core [$block getCoreArea]
    dict set sums core [expr {$scale * [$core dx] * [$core dy]}]
    dict set sums size [format "%.2f x %.2f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
    odb::dbDatabase_destroy $db
    return $sums
}

set slice [areas $::env(SLICE_ODB)]
set top [areas $::env(TOP_ODB)]

# Utilization counts cells, taps and macros over the core, as the floorplan
# check does, and leaves fill and decap out. The slice outline is fixed at
# RTL freeze from the cell area measured then, so the routed slice can only
# land near 53%. We allow 2 points either way, about 670 um2 of cells.
set planned 53.0
set tolerance 2.0
puts [format "%-10s %16s %10s %8s %10s %10s %10s %10s %8s" level "core (um)" "core um2" logic taps fill macros blocks "util %"]
set failures 0
foreach {name sums} [list tsu_slice $slice tsu_top $top] {
    set used [expr {[dict get $sums logic] + [dict get $sums tap] + [dict get $sums macro] + [dict get $sums block]}]
    if {[dict get $sums core] <= 0} {
        puts "FAIL  $name: no core area"
        incr failures
        continue
    }
    set utilization [expr {100.0 * $used / [dict get $sums core]}]
    dict set sums utilization $utilization
    puts [format "%-10s %16s %10.0f %8.0f %10.0f %10.0f %10.0f %10.0f %8.1f" $name [dict get $sums size] [dict get $sums core] \
        [dict get $sums logic] [dict get $sums tap] [dict get $sums fill] [dict get $sums macro] [dict get $sums block] $utilization]
    if {$name eq "tsu_slice" && abs($utilization - $planned) > $tolerance} {
        puts [format "FAIL  slice utilization %.1f%%, %.0f%% +- %.0f points wanted" $utilization $planned $tolerance]
        incr failures
    }
}
puts "Utilization = (logic + taps + macros + slices) / core; fill and decap are left out."
puts "The slice outline is fixed from the area measured at RTL freeze, so the slice is held to $planned% within $tolerance points."
if {$failures == 0} {
    set outside [expr {[dict get $top core] - [dict get $top block]}]
    puts [format "The top's own cells fill %.1f%% of the core outside the slices (%.0f um2)." \
        [expr {100.0 * ([dict get $top logic] + [dict get $top tap]) / $outside}] $outside]
}

if {$failures} {
    puts "UTILIZATION CHECK FAIL ($failures items)"
    exit 1
}
puts "UTILIZATION CHECK PASS"
