# Top power grid

# Supplies
# Tiles 4-7 take their VDD pins from the switched rail VDD_V. Every other instance, the top's own
# cells in the west channels included, is on VDD, and VSS is one net for both rails.
add_global_connection -net VDD_V -inst_pattern {^u_tile_[4-7]$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_V

# Rails and straps
# M7 carries the three nets in turn at 1.8 um, so that every row piece of 8 um between tiles
# meets a strap of each net; 0.288 um straps keep 84% of the M7 tracks for the buses.
# M8 and M9 carry power only: straps of 1.6 um, 2.8 um apart, put two straps of each net under
# every bump pad of 16 um.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.288 -pitch 5.4 -offset 0.9 -nets {VDD VSS VDD_V}
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 8.4 -offset 1.4 -nets {VDD VSS VDD_V}
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 8.4 -offset 1.4 -nets {VDD VSS VDD_V}

# Vias
# The deck wants the cuts between M8 and M9 at 114 nm.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tile supply pins
# The tiles' supply pins are M6 straps that the top's M7 straps cross. The deck wants the cuts
# between M6 and M7 further apart than the default 34 nm.
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}
