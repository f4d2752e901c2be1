# tsu_top power grid

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Unit grid
# Rails, M5 and M6 stripes feed the spine and the port strips. The M6 stripe
# offset puts a pair in each port strip and one in the spine. M7 straps run
# over the whole unit, and M8 and M9 form the mesh under the bumps, 6 um per
# net pair so that every 16 um bump pad covers two or three straps of its
# net. At 10 um a pad covered one strap of VDD, and the mesh alone put the
# drop 1.7 points higher.
define_pdn_grid -name unit -voltage_domains CORE -pins M9
add_pdn_stripe -grid unit -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid unit -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid unit -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid unit -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid unit -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 2.32
add_pdn_stripe -grid unit -layer M8 -width 1.6 -spacing 1.4 -pitch 6.0 -offset 2.0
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
# Static analysis feeds a slice's current into each of its pins at the
# slice's middle, so the M7 pitch and offset put a strap of each net within
# 0.9 um of every slice's middle (the slices stand 254.016 um apart, 0.216 um
# off the 5.4 um pitch). With straps 10.8 um apart, 8 mA ran up to 5 um
# along each M6 pin to the nearest strap, a third of the drop. Straps of
# their own in the slices' grid would serve better, but pdngen then cannot
# repair the channels at the spine's left end (PDN-0179).
define_pdn_grid -name slices -voltage_domains CORE -macro -cells tsu_slice -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.08 0.08}
