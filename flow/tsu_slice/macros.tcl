# SRAM row, channel fences and crossbar strip of tsu_slice

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Banks by index
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    if {![regexp {bank\D*(\d+)} [$inst getName] -> index]} {
        error "SRAM [$inst getName] carries no bank number"
    }
    lappend banks [list $index $inst]
}
if {[llength $banks] != 8} {
    error "tsu_slice holds 8 SRAMs, found [llength $banks]"
}
set banks [lsort -integer -index 0 $banks]

# Mirrored pairs on the spine edge
# The even bank of a pair is flipped (MY), so that its pins face the odd
# bank's across the channel. A 2 um gap at each end of the row and between
# pairs takes the spine-edge pins that do not sit at a channel mouth.
set macro_width [[[lindex $banks 0 1] getMaster] getWidth]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set gap [expr {round(2.0 * $dbu / $site) * $site}]
set channel [expr {([$core dx] - 8 * $macro_width - 5 * $gap) / 4 / $site * $site}]
set pair_pitch [expr {2 * $macro_width + $channel + $gap}]
puts "SRAM gaps [expr {double($gap) / $dbu}] um, channels [expr {double($channel) / $dbu}] um"

foreach entry $banks {
    lassign $entry index inst
    set pair [expr {$index / 2}]
    set x [expr {[$core xMin] + $gap + $pair * $pair_pitch}]
    if {$index % 2} {
        set x [expr {$x + $macro_width + $channel}]
        set orientation R0
    } else {
        set orientation MY
    }
    place_macro -macro_name [$inst getName] \
        -location [list [expr {double($x) / $dbu}] [expr {double([$core yMin]) / $dbu}]] \
        -orientation $orientation
}

# Channel fences
# Each channel is an exclusive region for the bank registers and collars
# (g_bank[n].u_collar) of its pair, so that other logic stays out. A fence
# starts on the first whole row beside the SRAMs, so that no row straddles
# its edge. Note that the placer counts every placement blockage of the die
# inside every fence (GPL-0301), so the 2 um gaps are kept empty by their
# missing rows alone.
set halo [expr {round(1.0 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach {even odd} $banks {
    set pair [expr {[lindex $even 0] / 2}]
    set left [[lindex $even 1] getBBox]
    set right [[lindex $odd 1] getBBox]
    set rows [expr {([$left yMin] - [$core yMin] + $row_height - 1) / $row_height}]
    set region [odb::dbRegion_create $block channel_$pair]
    odb::dbBox_create $region [expr {[$left xMax] + $halo}] [expr {[$core yMin] + $rows * $row_height}] \
        [expr {[$right xMin] - $halo}] [$left yMax]
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region channel_$pair]
    set members 0
    foreach inst [$block getInsts] {
        if {[regexp {^g_bank\\?\[(\d+)\\?\]\.u_collar/} [$inst getName] -> bank]
            && ($bank == [lindex $even 0] || $bank == [lindex $odd 0])} {
            $group addInst $inst
            incr members
        }
    }
    if {!$members} {
        error "channel $pair: no collar cells found under g_bank\[n\].u_collar"
    }
    puts "Channel $pair fence holds $members collar cells"
}

# Crossbar strip
# The crossbars take or give a line of every bank. Left free, the placer
# pulls their muxes down to the SRAM pins, from where each needs horizontal
# wires across the macros, where M2 and M4 are blocked and the reserved band
# has taken M6 (24,000 global-route overflows). An exclusive strip right
# above the SRAM row holds them instead. At 50 rows the crossbars packed into
# the middle of the strip, where detailed routing left 4,870 violations after
# six passes. At 80 rows the strip was 10 to 22% full while the band above it
# held the rest of the logic at 55 to 65%, and detailed routing stalled in
# the line index logic there, so the strip has 60 rows.
set sram_top 0
foreach entry $banks {
    set sram_top [expr {max($sram_top, [[[lindex $entry 1] getBBox] yMax])}]
}
set rows [expr {($sram_top + $halo - [$core yMin] + $row_height - 1) / $row_height}]
set strip_bottom [expr {[$core yMin] + $rows * $row_height}]
set region [odb::dbRegion_create $block crossbars]
odb::dbBox_create $region [$core xMin] $strip_bottom [$core xMax] [expr {$strip_bottom + 60 * $row_height}]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region crossbars]
set members 0
foreach inst [$block getInsts] {
    if {[regexp {^u_(read|write)_crossbar/} [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
if {!$members} {
    error "no crossbar cells found under u_read_crossbar or u_write_crossbar"
}
puts "Crossbar strip holds $members cells"
