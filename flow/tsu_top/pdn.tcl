# tsu_top power grid

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Unit grid
# Rails, M5 and M6 stripes feed the spine and the port strips. The M6 stripe
# offset puts a pair in each port strip and one in the spine. M7 straps run
# over the whole unit, and M8 and M9 form the mesh under the bumps, 10 um
# per net pair so that every 16 um bump pad covers a strap of its net.
define_pdn_grid -name unit -voltage_domains CORE -pins M9
add_pdn_stripe -grid unit -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid unit -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid unit -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid unit -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid unit -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid unit -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid unit -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_connect -grid unit -layers {M1 M2}
add_pdn_connect -grid unit -layers {M2 M5}
add_pdn_connect -grid unit -layers {M5 M6}
# Default V6 arrays stand 34 nm apart where the deck asks for 45, and the
# default V8 arrays break the GDS writer, so both get a wider cut pitch.
add_pdn_connect -grid unit -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid unit -layers {M7 M8}
add_pdn_connect -grid unit -layers {M8 M9} -cut_pitch 0.114

# Slices
# Their supply pins are the M6 straps, picked up by the M7 straps above.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells tsu_slice -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
