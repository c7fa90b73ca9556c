upf_version 2.1

# always-on top
create_power_domain PD_TOP -include_scope

# the four partitions share the one switched rail
create_power_domain PD_CHANNELS -elements {u_channel0 u_channel1 u_channel2 u_channel3}

# supplies
create_supply_port VDD -direction in
create_supply_port VDD_CH -direction in
create_supply_port VSS -direction in
create_supply_net VDD -domain PD_TOP
create_supply_net VDD_CH -domain PD_TOP
create_supply_net VSS -domain PD_TOP
create_supply_net VDD_CH -domain PD_CHANNELS -reuse
create_supply_net VSS -domain PD_CHANNELS -reuse
connect_supply_net VDD -ports VDD
connect_supply_net VDD_CH -ports VDD_CH
connect_supply_net VSS -ports VSS
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_CHANNELS -primary_power_net VDD_CH -primary_ground_net VSS

# partition pins
connect_supply_net VDD_CH -ports {u_channel0/VDD_CH u_channel1/VDD_CH u_channel2/VDD_CH u_channel3/VDD_CH}
connect_supply_net VSS -ports {u_channel0/VSS u_channel1/VSS u_channel2/VSS u_channel3/VSS}

# power states
add_port_state VDD -state {ON 1.2}
add_port_state VDD_CH -state {ON 1.2} -state {OFF off}
add_port_state VSS -state {GND 0.0}
create_pst scrubwren_pst -supplies {VDD VDD_CH VSS}
add_pst_state all_on -pst scrubwren_pst -state {ON ON GND}
add_pst_state channels_off -pst scrubwren_pst -state {ON OFF GND}

# the clamps are kit AND gates in the RTL (iso_clamp), on VDD in the top, one set per partition;
# each strategy names the clamp enable of its channel, the top's own net iso_pass, and maps onto those cells
set_isolation iso_channel0 -domain PD_CHANNELS -elements {u_channel0} -applies_to outputs -clamp_value 0 -isolation_power_net VDD -isolation_ground_net VSS -isolation_signal iso_pass[0] -isolation_sense low -location parent
set_isolation iso_channel1 -domain PD_CHANNELS -elements {u_channel1} -applies_to outputs -clamp_value 0 -isolation_power_net VDD -isolation_ground_net VSS -isolation_signal iso_pass[1] -isolation_sense low -location parent
set_isolation iso_channel2 -domain PD_CHANNELS -elements {u_channel2} -applies_to outputs -clamp_value 0 -isolation_power_net VDD -isolation_ground_net VSS -isolation_signal iso_pass[2] -isolation_sense low -location parent
set_isolation iso_channel3 -domain PD_CHANNELS -elements {u_channel3} -applies_to outputs -clamp_value 0 -isolation_power_net VDD -isolation_ground_net VSS -isolation_signal iso_pass[3] -isolation_sense low -location parent
use_interface_cell iso_cells0 -strategy iso_channel0 -domain PD_CHANNELS -lib_cells {sg13g2_and2_1}
use_interface_cell iso_cells1 -strategy iso_channel1 -domain PD_CHANNELS -lib_cells {sg13g2_and2_1}
use_interface_cell iso_cells2 -strategy iso_channel2 -domain PD_CHANNELS -lib_cells {sg13g2_and2_1}
use_interface_cell iso_cells3 -strategy iso_channel3 -domain PD_CHANNELS -lib_cells {sg13g2_and2_1}
