# Slice rows, reserved M6 bands and the engine pins of tsu_top

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set slices {}
foreach inst [$block getInsts] {
    if {[regexp {^u_slice_(\d)$} [$inst getName] -> index]} {
        lappend slices [list $index $inst]
    }
}
if {[llength $slices] != 8} {
    error "tsu_top holds 8 slices, found [llength $slices]"
}
set slices [lsort -integer -index 0 $slices]
set master [[lindex $slices 0 1] getMaster]
set width [$master getWidth]
set height [$master getHeight]

# Placement grid
# A slice origin must sit on a site and on an M5 track, so that the slice's
# M5 pins line up with the top's tracks in both orientations.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set m5_pitch [[$tech findLayer M5] getPitchX]
proc gcd {a b} {
    while {$b} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}
set step [expr {$site_width * $m5_pitch / [gcd $site_width $m5_pitch]}]

# Columns
# Slice i of a row sits in column i mod 4, so the register ring runs left to
# right along the top row and back along the bottom row. The channel is the
# widest under 12 um that keeps the pitch on the grid.
set max_channel [expr {round(12.0 * $dbu)}]
set pitch [expr {(($width + $max_channel) / $step) * $step}]
set row_width [expr {4 * $width + 3 * ($pitch - $width)}]
set left [expr {(([$core xMin] + [$core xMax] - $row_width) / 2 / $step) * $step}]
if {$left < [$core xMin]} {
    set left [expr {$left + $step}]
}
puts [format "Slice pitch %.3f um, channels %.3f um" [expr {double($pitch) / $dbu}] [expr {double($pitch - $width) / $dbu}]]

# Rows
# The bottom row is mirrored about the x axis, so both rows have their spine
# edge on the spine. Each row stands 20 rows of sites in from the core edge,
# which leaves a strip for the port buffers.
set strip [expr {20 * $row_height}]
set bottom_y [expr {[$core yMin] + $strip}]
set top_y [expr {[$core yMax] - $strip - $height}]
set spine [expr {$top_y - $bottom_y - $height}]
puts [format "Spine %.3f um high, port strips %.3f um" [expr {double($spine) / $dbu}] [expr {double($strip) / $dbu}]]
if {$spine < 0 || $spine % $row_height} {
    error "spine height [expr {double($spine) / $dbu}] um is not a whole number of rows"
}

foreach entry $slices {
    lassign $entry index inst
    set x [expr {$left + ($index % 4) * $pitch}]
    if {$index < 4} {
        set y $top_y
        set orientation R0
    } else {
        set y $bottom_y
        set orientation MX
    }
    place_macro -macro_name [$inst getName] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -orientation $orientation
    $inst setPlacementStatus FIRM
}

# Routing over the slices
# The top crosses a slice on M7 only. The slice's LEF obstructs the layers
# that it uses, and these blockages make sure of M1 to M5 wherever the
# abstract left a gap. They stand 0.5 um in from the edge so that the slice
# pins stay reachable. M6 is left to the LEF, since the slice's supply pins
# lie on it, and to the bands below.
set inset [expr {round(0.5 * $dbu)}]
foreach entry $slices {
    set box [[lindex $entry 1] getBBox]
    foreach layer {M1 M2 M3 M4 M5} {
        odb::dbObstruction_create $block [$tech findLayer $layer] \
            [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
            [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
    }
}

# Reserved M6 bands
# The slice's M6 supply straps stop at its reserved band, so the widest gap
# between them marks the band in the slice's own coordinates. Each row's band
# is blocked across the whole die, so the top leaves it free over the slices
# and in the channels between them.
set straps {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M6"} {
                lappend straps [list [$box yMin] [$box yMax]]
            }
        }
    }
}
set straps [lsort -integer -index 0 $straps]
set band_low 0
set band_high 0
for {set i 1} {$i < [llength $straps]} {incr i} {
    set low [lindex $straps [expr {$i - 1}] 1]
    set high [lindex $straps $i 0]
    if {$high - $low > $band_high - $band_low} {
        set band_low $low
        set band_high $high
    }
}
if {$band_high - $band_low < $height / 4} {
    error "no reserved M6 band found between the slice's M6 straps"
}
set m6 [$tech findLayer M6]
foreach {origin flipped} [list $top_y 0 $bottom_y 1] {
    if {$flipped} {
        set y0 [expr {$origin + $height - $band_high}]
        set y1 [expr {$origin + $height - $band_low}]
    } else {
        set y0 [expr {$origin + $band_low}]
        set y1 [expr {$origin + $band_high}]
    }
    odb::dbObstruction_create $block $m6 [$die xMin] $y0 [$die xMax] $y1
    puts [format "Reserved M6 band y %.3f to %.3f um" [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]
}

# Engine pins
# Each prod_ and cons_ port lies on the die edge straight outside the slice
# pin that it serves, on the same M5 track.
set placed 0
foreach bterm [$block getBTerms] {
    if {![regexp {^(prod|cons)_} [$bterm getName]]} {
        continue
    }
    set target ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "tsu_slice"} {
            set target $iterm
        }
    }
    if {$target eq ""} {
        error "[$bterm getName] reaches no slice pin"
    }
    set box [$target getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    if {[$box yMin] > [$die yMax] / 2} {
        set y [expr {double([$die yMax]) / $dbu}]
    } else {
        set y [expr {double([$die yMin]) / $dbu}]
    }
    place_pin -pin_name [$bterm getName] -layer M5 -location [list $x $y] \
        -pin_size [list [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}]] \
        -force_to_die_boundary
    incr placed
}
puts "Engine pins: $placed placed outside their slice pins"
