# Scheduler power intent

upf_version 2.0

# Supply ports and nets
create_supply_port VDD
create_supply_port VDD_V
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_V
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_V -ports VDD_V
connect_supply_net VSS -ports VSS

# Always-on domain
create_power_domain PD_AON -include_scope
set_domain_supply_net PD_AON -primary_power_net VDD -primary_ground_net VSS

# Switched vector domain
create_power_domain PD_VEC -elements {u_tile_4 u_tile_5 u_tile_6 u_tile_7}
set_domain_supply_net PD_VEC -primary_power_net VDD_V -primary_ground_net VSS

# Boundary of the vector domain
# Insert no isolation cells. The top already clamps every PD_VEC output with an AND gate of its
# own, placed in PD_AON and enabled from an always-on register.
set_isolation vector_clamps -domain PD_VEC -applies_to outputs -no_isolation
# Insert no level shifters, because both rails run at the same voltage.
set_level_shifter vector_no_shift -domain PD_VEC -applies_to both -no_shift

# Supply states
add_port_state VDD -state {on 0.70}
add_port_state VDD_V -state {on 0.70} -state {off off}
add_port_state VSS -state {ground 0.00}

# Power states
create_pst sched_states -supplies {VDD VDD_V VSS}
add_pst_state vector_on -pst sched_states -state {on on ground}
add_pst_state vector_off -pst sched_states -state {on off ground}
