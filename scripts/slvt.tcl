# SLVT share of the standard cells of both levels and of the whole unit

# Cells of one database: logic cells and physical-only cells (fill, decap,
# tap), each with its SLVT count, and the hardened blocks placed in it.
proc count_cells {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set counts [dict create logic 0 logic_slvt 0 physical 0 physical_slvt 0 blocks 0 macros 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict incr counts [expr {[$master getName] eq "tsu_slice" ? "blocks" : "macros"}]
            continue
        }
        if {![$master isCore]} {
            error "$path: [$inst getName] is a [$master getName] of class [$master getType]"
        }
        set kind [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} ? "physical" : "logic"}]
        dict incr counts $kind
        if {[string match *_SL [$master getName]]} {
            dict incr counts ${kind}_slvt
        }
    }
    odb::dbDatabase_destroy $db
    return $counts
}

proc share {part whole} {
    return [expr {$whole ? 100.0 * $part / $whole : 0.0}]
}

set slice [count_cells $::env(SLICE_ODB)]
set top [count_cells $::env(TOP_ODB)]
set copies [dict get $top blocks]

# The unit is every slice instance and the top's own cells.
set unit [dict create]
foreach key {logic logic_slvt physical physical_slvt} {
    dict set unit $key [expr {$copies * [dict get $slice $key] + [dict get $top $key]}]
}

# The limit counts logic cells only. Fill, decap and tap cells carry no
# logic and would dilute the share by however much fill the rows need.
set limit 28.0
set failures 0
puts [format "%-22s %10s %8s %9s %12s %8s %9s" level "logic" SLVT "share %" "with fill" SLVT "share %"]
foreach {name counts} [list "tsu_slice" $slice "tsu_top, own cells" $top "unit ($copies slices + top)" $unit] {
    set logic [dict get $counts logic]
    set slvt [dict get $counts logic_slvt]
    set all [expr {$logic + [dict get $counts physical]}]
    set all_slvt [expr {$slvt + [dict get $counts physical_slvt]}]
    puts [format "%-22s %10d %8d %9.2f %12d %8d %9.2f" $name $logic $slvt [share $slvt $logic] $all $all_slvt [share $all_slvt $all]]
    if {!$logic} {
        puts "FAIL  $name: no logic cells"
        incr failures
    } elseif {[share $slvt $logic] >= $limit} {
        puts [format "FAIL  %s: %.2f%% of logic cells are SLVT, under %.0f%% wanted" $name [share $slvt $logic] $limit]
        incr failures
    }
}
if {$copies != 8} {
    puts "FAIL  $copies slice instances in the top, 8 wanted"
    incr failures
}
puts "Share = cells of *_SL masters over standard cells; the limit of $limit% applies to logic cells, without fill, decap and tap."

if {$failures} {
    puts "SLVT CHECK FAIL ($failures items)"
    exit 1
}
puts "SLVT CHECK PASS"
