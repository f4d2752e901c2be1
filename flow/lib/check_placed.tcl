# Placed checks on PLACED_ODB and PLACED_SDC, at the slow corner

set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*]] {
    read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(PLACED_ODB)
source $platform/setRC.tcl

set findings 0
proc finding {what} {
    global findings
    puts "FINDING $what"
    incr findings
}

# SDC objects that match nothing
utl::teeStringBegin
read_sdc $::env(PLACED_SDC)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
    if {[regexp {STA-\d+.*not found} $line]} {
        finding "sdc: $line"
    }
}
estimate_parasitics -placement

# Unconstrained endpoints and inputs
# Ports and endpoints that only a set_max_delay reaches count as bounded, as
# they do at sign-off.
proc bounded_to {pin} {
    return [expr {[llength [find_timing_paths -to $pin -path_delay max]] > 0}]
}
proc bounded_from {port} {
    if {[llength [find_timing_paths -from $port -path_delay max]] > 0} {
        return 1
    }
    return [expr {[llength [get_fanout -from $port -endpoints_only -flat]] == 0}]
}
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set title [lindex $error 0]
    foreach object [lrange $error 1 end] {
        if {[string match "*unconstrained endpoints*" $title] && [bounded_to $object]} {
            continue
        }
        if {[string match "*missing set_input_delay*" $title] && [bounded_from [get_ports $object]]} {
            continue
        }
        finding "timing: $title $object"
    }
}

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        finding "macro: $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        finding "macro: $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        finding "macro: $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            finding "macro: $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
# Standard cells reach legal sites only in detailed placement, so on a
# global placement (PLACED_STAGE global) the macro rules above stand alone.
set global [expr {[info exists ::env(PLACED_STAGE)] && $::env(PLACED_STAGE) eq "global"}]
if {$global} {
    puts "placement: standard cells not judged on a global placement"
} else {
    set illegal [check_placement -verbose]
    if {$illegal ne "" && $illegal != 0} {
        finding "placement: $illegal cells are not legally placed"
    }
}

# Supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            finding "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
# Cells off the rails after global placement are left out of the grid
# check, which then covers the grid, macros, taps and end caps.
set grid_options [expr {$global ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options} connected] || $connected != 1} {
        finding "supply: $net grid is not connected"
    }
}

# Placed timing at the slow corner, for the record
report_worst_slack -max -digits 1
report_tns -digits 1

if {$findings} {
    puts "PLACED CHECKS FAIL ($findings findings)"
} else {
    puts "PLACED CHECKS PASS"
}
