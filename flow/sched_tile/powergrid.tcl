# Tile power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1, and a mesh of M5 and M6 straps whose M6 straps are the supply pins for the top's M7
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins

# Space the straps 6.48 um apart (24 rows), so that no cell is more than 3.3 um from a strap
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 6.48 -offset 1.62
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 6.48 -offset 1.62
add_pdn_connect -grid tile -layers {M1 M5}
add_pdn_connect -grid tile -layers {M5 M6}
