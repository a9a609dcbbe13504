add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell rails, M5 and M6 straps every 5.4 um, M7 straps every 10.8 um,
# and the M8 and M9 mesh whose M9 straps are the block pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.8 -offset 2.7 -spacing 3.8
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.8 -offset 2.7 -spacing 3.8 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 and V7 cuts need 45 nm of space, more than pdngen's default arrays give
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
# V8 cuts need 57 nm of space
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# register files: M5 straps every 1.728 um over each macro, so that at least four of each net reach its M4 supply strips,
# joined to the M6 straps above. A via stack from a narrow M5 strap straight to M8 would leave M6 and M7 pads
# taller than their 640 nm width limit, so every stack steps through the M6 and M7 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeregfile_64x64} -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -pitch 1.728 -offset 0.432 -spacing 0.744
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
