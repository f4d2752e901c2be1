# Checks that no shape of CHECK_LEF, obstruction or pin, lies in a reserved
# band of CHECK_ODB (its routing obstructions), on the band's layer

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} {
        continue
    }
    lappend bands [list [[$box getTechLayer] getName] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
if {![llength $bands]} {
    puts "BAND CHECK FAIL: $::env(CHECK_ODB) holds no reserved band"
    exit 1
}

# Rectangles by layer, from the OBS and PIN sections of the macro
set lef [open $::env(CHECK_LEF)]
set layer ""
set shapes 0
set blocked 0
foreach line [split [read $lef] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        continue
    }
    if {![regexp {^\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        continue
    }
    incr shapes
    foreach band $bands {
        lassign $band band_layer bx0 by0 bx1 by1
        if {$layer eq $band_layer && $x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            puts "in band: $layer $x0 $y0 $x1 $y1"
            incr blocked
        }
    }
}
close $lef
if {!$shapes} {
    puts "BAND CHECK FAIL: no shapes read from $::env(CHECK_LEF)"
    exit 1
}
if {$blocked} {
    puts "BAND CHECK FAIL: $blocked of $shapes shapes lie in a reserved band"
    exit 1
}
puts "BAND CHECK PASS: [llength $bands] bands open, $shapes shapes outside them"
