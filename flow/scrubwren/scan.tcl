source $::env(LEVEL_DIR)/setup.tcl
source $::env(FLOW_LIB)/read_registers.tcl

# a frame loop's divider closes its step in a cycle only when its cells lie together. The
# placer spreads the one under the timing tables along the band below them, where the accumulator
# holds the column between the tables (872 um in run P30, -1.03 ns once routed, against 290 to
# 380 um for the others): a divider wider than 400 um is drawn in about its median to that width,
# and detailed placement makes room
set divider_width 400.0
set block [ord::get_db_block]
foreach channel {0 1 2 3} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match "g_channel?$channel?.u_frame_loop/u_divider/*" [string map {\\ {}} [$inst getName]]]} {
      lappend cells $inst
    }
  }
  set xs [lsort -integer [lmap inst $cells {lindex [$inst getLocation] 0}]]
  set count [llength $xs]
  set width [flow::microns [expr {[lindex $xs [expr {int(0.95 * $count)}]] - [lindex $xs [expr {int(0.05 * $count)}]]}]]
  if {$width <= $divider_width} {
    continue
  }
  set centre [lindex $xs [expr {$count / 2}]]
  set factor [expr {$divider_width / $width}]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {round($centre + ($x - $centre) * $factor)}] $y
  }
  utl::info FLW 952 [format "frame loop %d divider drawn from %.0f to %.0f um wide about x = %.0f um" \
    $channel $width $divider_width [flow::microns $centre]]
}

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
