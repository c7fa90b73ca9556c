source $::env(LEVEL_DIR)/setup.tcl
source $::env(FLOW_LIB)/read_registers.tcl

set block [ord::get_db_block]

# the trunk's column below the strip is kept for buffers and repeaters, and its blockage is soft, so
# legalization took the test clock mux, which the placer had pulled down toward the ring_clk port, into
# it (runs P28 and P29): any other cell that lies nearer the column than the strip stands on the strip's
# bottom row, fixed, since legalization would take it back down
set strip_bottom [[flow::strip_box] yMin]
set column_east [flow::dbu $::flow::west_margin]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == $strip_bottom} {
    set bottom_row $row
  }
}
set site_width [[$bottom_row getSite] getWidth]
set row_x [[$bottom_row getBBox] xMin]
set next_x $row_x
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  if {[$master isBlock] || [regexp {^sg13g2_(buf|inv|dlygate|antennanp)} [$master getName]]
      || $x - $column_east >= $strip_bottom - $y} {
    continue
  }
  set x [expr {max($next_x, $row_x + max(0, $x - $row_x) / $site_width * $site_width)}]
  $inst setOrient [$bottom_row getOrient]
  $inst setLocation $x $strip_bottom
  $inst setPlacementStatus FIRM
  set next_x [expr {$x + ([$master getWidth] + $site_width - 1) / $site_width * $site_width}]
  utl::info FLW 953 "[$inst getName] moved up from beside the trunk's column"
}

flow::place_read_registers 12.0 50.0

# four chains on clk and one through the ring registers, which the test clock mux puts on clk in test mode
flow::stitch_scan {clk {16 17 18 19} ring_clk {20}} 20.0 $::env(REPORTS_DIR)/scan_chains.txt
