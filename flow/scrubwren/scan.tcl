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

flow::place_read_registers 12.0 50.0

# four chains on clk and one through the ring registers, which the test clock mux puts on clk in test mode
flow::stitch_scan {clk {16 17 18 19} ring_clk {20}} 20.0 $::env(REPORTS_DIR)/scan_chains.txt
