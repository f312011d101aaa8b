# Power grid: M1 and M2 rails, M5 and M6 straps, M8 and M9 mesh with the block pins on M9

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
#
# M5 straps every 2.7 um keep the rail stubs at row ends beside the macros short, and put
# five strap pairs over each 6 um table, which meets only one M8 strap of each net.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

# M7 carries signals only, so the mesh drops onto M5 through stacked vias. Their M6 pads are
# as tall as an M8 strap is wide, and M6 allows 0.64 um, so M8 stays narrow and lies between
# the M6 straps. Long M8 and M9 straps need a micron between them.
add_pdn_stripe -grid core -layer M8 -width 0.6 -spacing 1.2 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.2 -pitch 10.8 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default cut arrays on V6 to V8 break the deck's cut spacing (45 nm on V6 and V7, 57 nm
# on V8), so the cuts are spread. Across an M5 strap a 90 nm pitch also keeps the M7 pads at
# 212 nm, off the multiples of 64 nm that M7 refuses.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.09 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros, reached through their M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid macros -layers {M4 M5}
