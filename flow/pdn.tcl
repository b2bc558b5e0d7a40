add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2, straps on M5 and M6 as in the platform's grid, then a
# mesh on M7, M8 and M9. The 9.6 um pitch keeps the M8 and M9 straps over the
# alignment array within 10 um of each other. Block pins are the M8 and M9
# straps.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.256 -pitch 9.6 -offset 2.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.2 -pitch 9.6 -offset 2.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.2 -pitch 9.6 -offset 2.4

# Vias between M6 and M7 and between M8 and M9 are spread to the pitches that
# the kit's via spacing rules need; pdngen's own arrays break them.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids
# M5 straps across each macro's M4 supply pins, joined to the core M6 straps.
define_pdn_grid -name macros -macro -cells $::env(MACRO_MASTERS) -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.72 -pitch 1.68 -offset 0.36
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
