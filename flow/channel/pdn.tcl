# supplies
add_global_connection -net VDD_CH -pin_pattern {^VDD$} -power
add_global_connection -net VDD_CH -pin_pattern {^VDD!$}
add_global_connection -net VDD_CH -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD_CH -ground VSS

# Metal1 rails tied to TopMetal1, which carries the supply pins for the top's fingers, and Metal5
# straps on TopMetal1 between them; each Metal5 strap is centred on a row, so the rails' via stacks
# to TopMetal1 stand clear of it
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 30.24 -offset 5.67
add_pdn_stripe -grid core -layer TopMetal1 -width 3.28 -pitch 30.0 -offset 7.5
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# memories: Metal5 across their Metal4 supply pins, up to TopMetal1
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} \
  -voltage_domains CORE -halo 10.0 -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 2.2 -pitch 9.45 -offset 2.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
