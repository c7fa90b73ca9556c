upf_version 2.1

# partition on the switched rail
create_power_domain PD_CHANNEL -include_scope

create_supply_port VDD_CH -direction in
create_supply_port VSS -direction in
create_supply_net VDD_CH -domain PD_CHANNEL
create_supply_net VSS -domain PD_CHANNEL
connect_supply_net VDD_CH -ports VDD_CH
connect_supply_net VSS -ports VSS
set_domain_supply_net PD_CHANNEL -primary_power_net VDD_CH -primary_ground_net VSS

add_port_state VDD_CH -state {ON 1.2} -state {OFF off}
add_port_state VSS -state {GND 0.0}
