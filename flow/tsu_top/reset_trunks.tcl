# Reset trunks along the spine
# rst_n and ring_rst_n enter at the left end of the spine and must reach the
# slices at the far right within one clk period. Left to placement and
# repair, ring_rst_n arrived 18 ps late at slices 3 and 7 (run N). Each
# reset now runs on a chain of fixed BUFx12 buffers down the middle of the
# spine, from one at the pin to one at each column of slices, at most 100 um
# apart, and the column's buffer drives the reset pins of both slices there
# (the first one those of the slices at the left end, 2 um away).
# The top's own loads stay on the port's net.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# Spine middle, between the two slice rows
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
set spine_y [expr {($spine_low + $spine_high) / 2}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $spine_y && $spine_y < [$box yMax]} {
        set ::trunk_row $row
    }
}

# A fixed buffer on the spine row, moved right by whole sites off any fixed
# cell there (tap cells), with its output on a net of its own. Repair must
# not resize it, or it grows over its neighbour (DPL-0033 in run O).
proc trunk_buffer {name input_net x} {
    set block [ord::get_db_block]
    set row_box [$::trunk_row getBBox]
    set site_width [[$::trunk_row getSite] getWidth]
    set width [$::trunk_master getWidth]
    set x [expr {[$row_box xMin] + round(double($x - [$row_box xMin]) / $site_width) * $site_width}]
    set y [$row_box yMin]
    set blocked 1
    while {$blocked} {
        set blocked 0
        foreach inst [$block getInsts] {
            if {![$inst isFixed]} {
                continue
            }
            set box [$inst getBBox]
            if {[$box xMin] < $x + $width && $x < [$box xMax] && [$box yMin] < $y + 1 && $y < [$box yMax]} {
                set x [expr {$x + $site_width}]
                set blocked 1
                break
            }
        }
    }
    set buffer [odb::dbInst_create $block $::trunk_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output
    $buffer setOrient [$::trunk_row getOrient]
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
    return $output
}

foreach port_name {rst_n ring_rst_n} {
    set port [$block findBTerm $port_name]
    set net [$port getNet]
    set columns [dict create]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "tsu_slice"} {
            lassign [$iterm getAvgXY] found x y
            dict lappend columns [expr {round($x / (10.0 * $dbu))}] $iterm
        }
    }
    if {[dict size $columns] != 4} {
        error "$port_name reaches slice pins in [dict size $columns] columns, not 4"
    }

    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 + 2 * $dbu}]

    # The first buffer stands at the pin, so that the port's driver sees
    # only its input.
    set net [trunk_buffer ${port_name}_trunk_0 $net $x]
    set stage 1
    foreach key [lsort -integer [dict keys $columns]] {
        set pins [dict get $columns $key]
        set column_x 0
        foreach iterm $pins {
            lassign [$iterm getAvgXY] found px py
            set column_x [expr {$column_x + $px / [llength $pins]}]
        }
        set steps [expr {int(ceil(double($column_x - $x - 20 * $dbu) / (100 * $dbu)))}]
        for {set step 1} {$step <= $steps} {incr step} {
            set net [trunk_buffer ${port_name}_trunk_$stage $net [expr {$x + ($column_x - $x) * $step / $steps}]]
            incr stage
        }
        set x $column_x
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $net
        }
    }
    puts "$port_name trunk: $stage buffers to the slices of 4 columns"
}
