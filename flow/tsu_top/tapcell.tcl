# Taps and end caps
# Row pieces under 4 um, left at the die corners beside the slices, are
# dropped so that no cell lands where the grid cannot reach.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x 1.08 \
    -halo_width_y 1.08 \
    -row_min_width 4.0

# Channel rows beside the reserved bands
# The bands keep the grid's M6 stripes out of the channels as well, so cells
# there reached the M7 straps through M5 alone, and the routed unit showed
# 90 mV of drop in the middle channel. Those row pieces and their end caps
# are removed, so no cell is placed there.
set block [ord::get_db_block]
set die [$block getDieArea]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6" && [$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]} {
        lappend bands [list [$box yMin] [$box yMax]]
    }
}
set channels {}
foreach band $bands {
    lassign $band y0 y1
    set edges {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock] && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend edges [list [$box xMin] [$box xMax]]
        }
    }
    set edges [lsort -integer -index 0 $edges]
    for {set i 1} {$i < [llength $edges]} {incr i} {
        lappend channels [list [lindex $edges [expr {$i - 1}] 1] $y0 [lindex $edges $i 0] $y1]
    }
}

proc in_channel {box channels} {
    foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            return 1
        }
    }
    return 0
}
set removed_rows 0
foreach row [$block getRows] {
    if {[in_channel [$row getBBox] $channels]} {
        odb::dbRow_destroy $row
        incr removed_rows
    }
}
set removed_caps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME) && [in_channel [$inst getBBox] $channels]} {
        odb::dbInst_destroy $inst
        incr removed_caps
    }
}
puts "Channel rows: $removed_rows removed beside [llength $bands] bands, with $removed_caps end caps and taps"
