# Boxes of BOXES_ODB for the layout picture, each cell with its unit
read_db $::env(BOXES_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(BOXES_OUT) w]

proc box_line {kind name box} {
    global dbu
    return [format "%s %s %.3f %.3f %.3f %.3f" $kind $name \
        [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

puts $out [box_line die - [$block getDieArea]]
puts $out [box_line core - [$block getCoreArea]]
foreach obstruction [$block getObstructions] {
    puts $out [box_line band [[[$obstruction getBBox] getTechLayer] getName] [$obstruction getBBox]]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        puts $out [box_line macro [$inst getOrient] [$inst getBBox]]
    } elseif {![string match TAPCELL* [$master getName]]} {
        set unit [lindex [split [$inst getName] /] 0]
        if {$unit eq [$inst getName]} {
            set unit top
        }
        puts $out [box_line cell [regsub -all {\[\d+\]} [string map {\\ {}} $unit] {}] [$inst getBBox]]
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        puts $out [box_line pin [$bterm getName] [$bpin getBBox]]
    }
}
close $out
