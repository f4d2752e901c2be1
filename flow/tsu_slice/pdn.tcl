# tsu_slice power grid and reserved M6 band

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Reserved M6 band
# A third of the M6 tracks over the slice belong to the neighbouring clusters'
# buses. They form one horizontal band centred on the SRAM row, cut on track
# boundaries. The blockage keeps our straps and signal wires out of it, and
# the slice's LEF will leave it open.
set m6 [$tech findLayer M6]
set m6_pitch [$m6 getPitchY]
set m6_offset [$m6 getOffset]
set band_tracks [expr {([$die dy] / $m6_pitch + 2) / 3}]
set band_height [expr {$band_tracks * $m6_pitch}]

set sram_bottom [$die yMax]
set sram_top [$die yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set box [$inst getBBox]
        set sram_bottom [expr {min($sram_bottom, [$box yMin])}]
        set sram_top [expr {max($sram_top, [$box yMax])}]
    }
}
set centre [expr {($sram_bottom + $sram_top - $band_height) / 2}]
set band_bottom [expr {(($centre - $m6_offset) / $m6_pitch) * $m6_pitch + $m6_offset - $m6_pitch / 2}]
set band_top [expr {$band_bottom + $band_height}]
odb::dbObstruction_create $block $m6 [$die xMin] $band_bottom [$die xMax] $band_top
puts "Reserved M6 band: $band_tracks tracks, y [expr {double($band_bottom) / $dbu}] to [expr {double($band_top) / $dbu}] um"

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 and M2 rails, M5 stripes and M6 straps, the straps also being the
# slice's supply pins. pdngen cuts the straps at the band blockage.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M5 stripes
# Each M2 rail reaches M5 through a single-cut via stack, so the stripe pairs
# stand 2.7 um apart and no cell is more than 1.35 um of rail from one. The
# SRAM halos and the 0.5 um inside each SRAM edge carry no stripe. The pins
# are reached flat on M4 from the channel, and M5 over the pin edge is kept
# free of wires by route_adjust.tcl as well. Every stretch between those zones
# gets a pair just inside each of its ends, where the rows of a channel end
# and would otherwise be fed from one side only.
set core [$block getCoreArea]
set halo [expr {round(1.0 * $dbu)}]
set edge [expr {round(0.5 * $dbu)}]
set inset [expr {round(0.1 * $dbu)}]
set pair_width [expr {round(0.312 * $dbu)}]
set half_width [expr {round(0.06 * $dbu)}]
set stripe_pitch [expr {round(2.7 * $dbu)}]

set keep_out {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set box [$inst getBBox]
        lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box xMin] + $edge}]]
        lappend keep_out [list [expr {[$box xMax] - $edge}] [expr {[$box xMax] + $halo}]]
    }
}

set stretches {}
set start [$core xMin]
foreach zone [lsort -integer -index 0 $keep_out] {
    lassign $zone left right
    if {$left > $start} {
        lappend stretches [list $start $left]
    }
    set start [expr {max($start, $right)}]
}
if {$start < [$core xMax]} {
    lappend stretches [list $start [$core xMax]]
}

foreach stretch $stretches {
    lassign $stretch left right
    set first [expr {$left + $inset}]
    set last [expr {$right - $inset - $pair_width}]
    if {$last < $first} {
        continue
    }
    set count [expr {($last - $first) / $stripe_pitch + 1}]
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -number_of_straps $count \
        -offset [format %.3f [expr {double($first + $half_width - [$core xMin]) / $dbu}]]
    if {$last - ($first + ($count - 1) * $stripe_pitch) > $stripe_pitch / 2} {
        add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -number_of_straps 1 \
            -offset [format %.3f [expr {double($last + $half_width - [$core xMin]) / $dbu}]]
    }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
# Their M4 supply stripes are joined by the core grid's M5 stripes above them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
