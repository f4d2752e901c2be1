# Fence groups ahead of legalization

set block [ord::get_db_block]
set fences {}
foreach region [$block getRegions] {
    set group [$block findGroup [$region getName]]
    if {$group ne "NULL" && [$region getRegionType] eq "EXCLUSIVE"} {
        lappend fences [list $group [lindex [$region getBoundaries] 0] [string match channel_* [$region getName]]]
    }
}

# Loose cells
# Buffers from port buffering and repair join no group. One that stands in a
# fence joins its group. One in the SRAM row, over a macro at the middle of a
# long wire, joins the nearest channel, so that it is legalized there and
# not pushed out of reach. The end caps of the channel rows join too, since
# they stand inside the fences.
set joined 0
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set distance 0
    foreach fence $fences {
        lassign $fence group area channel
        if {$y < [$area yMin] || $y > [$area yMax]} {
            continue
        }
        set away [expr {max([$area xMin] - $x, $x - [$area xMax], 0)}]
        if {($channel || $away == 0) && ($nearest eq "" || $away < $distance)} {
            set nearest $group
            set distance $away
        }
    }
    if {$nearest ne ""} {
        $nearest addInst $inst
        incr joined
    }
}
puts "Fences: $joined loose cells joined a fence"
