source $::env(LEVEL_DIR)/setup.tcl

# supplies: the top and its memories on VDD, the partitions on VDD_CH
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD_CH -inst_pattern {u_channel.*} -pin_pattern {^VDD_CH$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_CH

# the grid covers the core, so the core is the strip until the spines are drawn
set block [ord::get_db_block]
set ::flow::full_core [$block getCoreArea]
set strip [flow::strip_box]
$block setCoreArea $strip

# the trunk's column below the strip is a region of its own, since the core grid covers one rectangle
set column_box ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [$strip yMin]} {
    if {$column_box eq ""} {
      set column_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $column_box x1 y1 x2 y2
    set column_box [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  }
}
set ::flow::column_region [odb::dbRegion_create $block trunk_column]
odb::dbBox_create $::flow::column_region {*}$column_box
set_voltage_domain -name COLUMN -region trunk_column -power VDD -ground VSS

# strip: Metal1 rails tied to TopMetal1, and TopMetal2 straps over it starting with VSS at the bottom;
# the first TopMetal1 pair lies within the column's width, so that the column's straps continue it;
# the TopMetal2 straps stand 10 um apart, since beside a line wider than 5 um that runs alongside for
# over 50 um the SG13G2 Layout Rules want 5 um (TopMetal2, TM2.bR), and the grid leaves out the last VDD
# strap, which would cross the strip's top edge, so the strip has nine VSS straps and eight VDD straps
define_pdn_grid -name strip -voltage_domains CORE
add_pdn_stripe -grid strip -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid strip -layer TopMetal1 -width 3.28 -spacing 6.72 -pitch 30.0 -offset 3.5 -nets {VDD VSS}
add_pdn_stripe -grid strip -layer TopMetal2 -width 10.0 -spacing 10.0 -pitch 40.0 -offset 8.0 -nets {VSS VDD}
add_pdn_connect -grid strip -layers {Metal1 TopMetal1}
add_pdn_connect -grid strip -layers {TopMetal1 TopMetal2}

# column: its rails tied to the same TopMetal1 pair, which spines.tcl joins to the strip's
define_pdn_grid -name column -voltage_domains COLUMN
add_pdn_stripe -grid column -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid column -layer TopMetal1 -width 3.28 -spacing 6.72 -pitch 30.0 -offset 3.5 -nets {VDD VSS}
add_pdn_connect -grid column -layers {Metal1 TopMetal1}

# memories: Metal5 across their Metal4 supply pins, up to TopMetal1
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} \
  -voltage_domains CORE -halo 10.0 -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 2.2 -pitch 9.45 -offset 2.0 -nets {VDD VSS}
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

# partitions: TopMetal2 fingers of VDD_CH and VSS across each one, dropped onto its TopMetal1 supply pins
define_pdn_grid -name partitions -macro -cells channel -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid partitions -layer TopMetal2 -width 10.0 -pitch 60.0 -offset 20.0 -nets {VDD_CH VSS}
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
