# tsu_top power grid

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 pitch and offset
# Static analysis feeds a slice's current into each of its M6 supply pins at
# the slice's middle, and the whole slice's current then runs up the M7 straps
# nearest that point. So the M7 pitch divides the slice pitch, and a VDD and a
# VSS strap stand one spacing apart astride every slice's middle. With a 5.4
# um pitch the straps drifted 0.216 um a slice against the slices and stood
# up to 0.86 um off their middles, where 4.5 mA a pin ran along 0.288 um of
# M6 (2.55% of drop on run X's database, 2.06% with the straps astride).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_x {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tsu_slice"} {
        set box [$inst getBBox]
        lappend slice_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set slice_x [lsort -integer -unique $slice_x]
if {[llength $slice_x] != 4} {
    error "slices stand in [llength $slice_x] columns, not 4"
}
set slice_pitch [expr {[lindex $slice_x 1] - [lindex $slice_x 0]}]
set m7_track [[[ord::get_db_tech] findLayer M7] getPitch]
if {$slice_pitch % $m7_track} {
    error "the slice pitch is not a whole number of M7 tracks"
}
set tracks [expr {$slice_pitch / $m7_track}]
set count [expr {int(ceil(double($slice_pitch) / (5.4 * $dbu)))}]
while {$tracks % $count} {
    incr count
}
set m7_pitch [expr {$slice_pitch / $count}]
set m7_width [expr {round(0.544 * $dbu)}]
set m7_spacing [expr {round(0.096 * $dbu)}]
set core_x [[$block getCoreArea] xMin]
set first_vdd [expr {[lindex $slice_x 0] - ($m7_width + $m7_spacing) / 2}]
set m7_offset [expr {($first_vdd - $core_x) % $m7_pitch}]
puts [format "M7 straps: pitch %.3f um, first VDD strap %.3f um from the core edge" \
    [expr {double($m7_pitch) / $dbu}] [expr {double($m7_offset) / $dbu}]]

# Unit grid
# Rails, M5 and M6 stripes feed the spine and the port strips. The M6 stripe
# offset puts a pair in each port strip and one in the spine. M7 straps run
# over the whole unit, and M8 and M9 form the mesh under the bumps. M9 has 6
# um per net pair, so that every 16 um bump pad covers two or three straps of
# its net (at 10 um a pad covered one strap of VDD, and the mesh alone put
# the drop 1.7 points higher). M8 has 3 um per pair at two thirds of its
# tracks, which halves the M7 run from a slice's pin to the mesh. At 6 um
# and half its tracks it left the drop at 2.06%, at 3 um and half 2.02%, and
# at 3 um and two thirds 1.77% (run X's database).
define_pdn_grid -name unit -voltage_domains CORE -pins M9
add_pdn_stripe -grid unit -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid unit -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid unit -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid unit -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid unit -layer M7 -width [expr {double($m7_width) / $dbu}] -spacing [expr {double($m7_spacing) / $dbu}] \
    -pitch [expr {double($m7_pitch) / $dbu}] -offset [expr {double($m7_offset) / $dbu}] -starts_with POWER
add_pdn_stripe -grid unit -layer M8 -width 1.0 -spacing 0.5 -pitch 3.0 -offset 2.0
add_pdn_stripe -grid unit -layer M9 -width 1.6 -spacing 1.4 -pitch 6.0 -offset 2.0
add_pdn_connect -grid unit -layers {M1 M2}
add_pdn_connect -grid unit -layers {M2 M5}
add_pdn_connect -grid unit -layers {M5 M6}
# Default V6 arrays stand 34 nm apart where the deck asks for 45, and the
# default V8 arrays break the GDS writer, so both get a wider cut pitch. V6
# is kept at the closest pitch the deck allows, since the slices' current
# enters the grid through these vias (0.34 um across M7 read 2.84% of IR
# drop on run D's database, 0.08 um 2.54%).
add_pdn_connect -grid unit -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid unit -layers {M7 M8}
add_pdn_connect -grid unit -layers {M8 M9} -cut_pitch 0.114

# Slices
# Their supply pins are the M6 straps, picked up by the M7 straps above.
# Straps of their own in the slices' grid cannot be used, since pdngen then
# cannot repair the channels at the spine's left end (PDN-0179).
define_pdn_grid -name slices -voltage_domains CORE -macro -cells tsu_slice -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.08 0.08}
