# Floorplan rules of the unit on the top's final database and flow settings

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set failures 0
proc rule {name ok detail} {
    global failures
    if {$ok} {
        puts "pass  $name: $detail"
    } else {
        puts "FAIL  $name: $detail"
        incr failures
    }
}
proc um {value} {
    global dbu
    return [format %.2f [expr {double($value) / $dbu}]]
}

# Flow settings
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $config
set found [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
rule "routing layers" [expr {$found eq "M7"}] "MAX_ROUTING_LAYER is $found, the top routes to M7"

# Slice placement
# Slices 0 to 3 form the top row from left to right, and 4 to 7 the bottom
# row below them, mirrored about the x axis.
set slices {}
for {set index 0} {$index < 8} {incr index} {
    set inst [$block findInst u_slice_$index]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "tsu_slice" || ![$inst isPlaced]} {
        rule "slice $index" 0 "u_slice_$index is missing, not a tsu_slice or not placed"
        continue
    }
    lappend slices $inst
}
if {[llength $slices] != 8} {
    puts "TOP FLOORPLAN CHECK FAIL ($failures rules)"
    exit 1
}
set boxes [lmap inst $slices {$inst getBBox}]
set top_row [lrange $boxes 0 3]
set bottom_row [lrange $boxes 4 7]
set rows_ok 1
for {set column 0} {$column < 4} {incr column} {
    set upper [lindex $top_row $column]
    set lower [lindex $bottom_row $column]
    if {[$upper yMin] != [[lindex $top_row 0] yMin] || [$lower yMin] != [[lindex $bottom_row 0] yMin]
        || [$upper xMin] != [$lower xMin] || [$lower yMax] >= [$upper yMin]} {
        set rows_ok 0
    }
}
set spine_bottom [[lindex $bottom_row 0] yMax]
set spine_top [[lindex $top_row 0] yMin]
rule "two rows of four" $rows_ok "rows at y [um [[lindex $top_row 0] yMin]] and [um [[lindex $bottom_row 0] yMin]] um, spine [um [expr {$spine_top - $spine_bottom}]] um high"
set orients [lmap inst $slices {$inst getOrient}]
rule "orientation" [expr {$orients eq {R0 R0 R0 R0 MX MX MX MX}}] "slices 0 to 7 are $orients, the bottom row mirrored about x wanted"

# Channels between neighbours in a row
set widest 0
set overlaps 0
foreach row [list $top_row $bottom_row] {
    foreach left [lrange $row 0 2] right [lrange $row 1 3] {
        set gap [expr {[$right xMin] - [$left xMax]}]
        set widest [expr {max($widest, $gap)}]
        if {$gap < 0} {
            incr overlaps
        }
    }
}
rule "channels" [expr {$widest <= 12 * $dbu && $overlaps == 0}] "widest [um $widest] um, at most 12 um wanted, $overlaps overlaps"

# Unit pins
# A prod_ or cons_ pin lies on the unit's edge outside its slice's row, with
# its x span over the slice pin it feeds or is fed from, directly or through
# the top's port buffers. Every other signal pin sits on a spine end.
proc slice_pin {net} {
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || $net in $seen} {
            continue
        }
        lappend seen $net
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master getName] eq "tsu_slice"} {
                return $iterm
            }
            if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                foreach other [[$iterm getInst] getITerms] {
                    if {[$other isInputSignal] || [$other isOutputSignal]} {
                        lappend pending [$other getNet]
                    }
                }
            }
        }
    }
    return ""
}
set outside {}
set astray {}
set highest 0
set engine_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend astray "$name unplaced"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
    if {[string match prod_* $name] || [string match cons_* $name]} {
        incr engine_pins
        set iterm [slice_pin [$bterm getNet]]
        if {$iterm eq ""} {
            lappend outside "$name reaches no slice"
            continue
        }
        set inst [$iterm getInst]
        set target [$iterm getBBox]
        set upper [expr {[$inst getOrient] eq "R0"}]
        set edge_ok [expr {$upper ? [$box yMax] >= [$die yMax] : [$box yMin] <= [$die yMin]}]
        set over [expr {[$box xMin] <= [$target xMax] && [$box xMax] >= [$target xMin]}]
        if {!$edge_ok || !$over} {
            lappend outside "$name at x [um [$box xMin]] to [um [$box xMax]], [$inst getName]/[[$iterm getMTerm] getName] at [um [$target xMin]] to [um [$target xMax]]"
        }
    } else {
        set side [expr {[$box xMin] <= [$die xMin] || [$box xMax] >= [$die xMax]}]
        set spine [expr {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top}]
        if {!$side || !$spine} {
            lappend astray "$name at ([um [$box xMin]], [um [$box yMin]])"
        }
    }
}
rule "engine pins" [expr {$engine_pins > 0 && ![llength $outside]}] \
    "[llength $outside] of $engine_pins prod_ and cons_ pins not straight outside their slice pin [lrange $outside 0 2]"
rule "spine pins" [expr {![llength $astray]}] "[llength $astray] top pins off the spine ends [lrange $astray 0 2]"
rule "pin layers" [expr {$highest <= 7}] "highest pin layer M$highest"

# Reserved M6 bands
# The slice database holds its band as an M6 blockage, which its LEF leaves
# open. We carry it to each row and across the whole unit, since the bands
# of a row line up and the channels between them stay free as well.
set slice_db [odb::dbDatabase_create]
odb::read_db $slice_db $::env(CHECK_SLICE_ODB)
set slice_block [[$slice_db getChip] getBlock]
set slice_height [[$slice_block getDieArea] dy]
set bands {}
foreach obstruction [$slice_block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6"} {
        continue
    }
    foreach inst [list [lindex $slices 0] [lindex $slices 4]] {
        lassign [$inst getLocation] x y
        if {[$inst getOrient] eq "MX"} {
            lappend bands [list [expr {$y + $slice_height - [$box yMax]}] [expr {$y + $slice_height - [$box yMin]}]]
        } else {
            lappend bands [list [expr {$y + [$box yMin]}] [expr {$y + [$box yMax]}]]
        }
    }
}
odb::dbDatabase_destroy $slice_db
rule "M6 bands" [expr {[llength $bands] == 2}] "[llength $bands] bands carried from the slice, one for each row wanted"

# Top wiring
# Signal wires stay on M7 and below and out of the bands. Supply straps are
# held to the bands too, while M8 and M9 carry them.
proc in_band {low high} {
    global bands
    foreach band $bands {
        if {$low < [lindex $band 1] && $high > [lindex $band 0]} {
            return 1
        }
    }
    return 0
}
set m6 [$tech findLayer M6]
set above 0
set intruders {}
set wired 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                if {![$shape isVia] && [$shape getTechLayer] eq $m6 && [in_band [$shape yMin] [$shape yMax]]} {
                    lappend intruders "[$net getName] strap"
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr wired
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous ""
    while {[set opcode [$decoder next]] != 12} {
        # Path starts (0 to 3) break the run of points, and a tech via (7)
        # moves the decoder to the via's upper or lower layer.
        if {$opcode in {0 1 2 3}} {
            set previous ""
        }
        if {$opcode in {0 1 2 3 4 5 7}} {
            set layer [$decoder getLayer]
            if {[$layer getRoutingLevel] > 7} {
                incr above
            }
        }
        if {$opcode in {4 5}} {
            lassign [$decoder getPoint] x y
            set low $y
            set high $y
            if {$previous ne ""} {
                set low [expr {min($y, [lindex $previous 1])}]
                set high [expr {max($y, [lindex $previous 1])}]
            }
            if {$layer eq $m6 && [in_band $low [expr {$high + 1}]]} {
                lappend intruders [$net getName]
            }
            set previous [list $x $y]
        }
    }
}
rule "routed" [expr {$wired > 0}] "$wired signal nets with wires"
rule "top layer" [expr {$above == 0}] "$above signal wire segments above M7"
set intruders [lsort -unique $intruders]
rule "M6 bands open" [expr {![llength $intruders]}] "[llength $intruders] top nets with M6 inside a slice band [lrange $intruders 0 2]"

if {$failures} {
    puts "TOP FLOORPLAN CHECK FAIL ($failures rules)"
    exit 1
}
puts "TOP FLOORPLAN CHECK PASS"
