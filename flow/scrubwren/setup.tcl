source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/scan.tcl

set ::flow::halo 10.0

# partitions 20 um apart; the west margin holds a column of rows for the clock trunk between the
# southwest corner and the strip, the east margin only a supply spine
set ::flow::channel_gap 20.0
set ::flow::west_margin 40.0
set ::flow::east_margin 20.0

# the strip starts a keep-out above the partitions, on the row grid
proc flow::strip_bottom {} {
  set height [flow::microns [[[flow::find_macro u_channel0] getMaster] getHeight]]
  return [flow::snap [expr {$height + $::flow::halo}] 3.78]
}

# the strip: the rows at and above its bottom edge, not the trunk's column below it
proc flow::strip_box {} {
  set bottom [flow::dbu [flow::strip_bottom]]
  set box ""
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $bottom} {
      continue
    }
    if {$box eq ""} {
      set box [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]
    }
    lassign $box x1 y1 x2 y2
    set box [list [expr {min($x1, [$row_box xMin])}] [expr {min($y1, [$row_box yMin])}] \
      [expr {max($x2, [$row_box xMax])}] [expr {max($y2, [$row_box yMax])}]]
  }
  return [odb::new_Rect {*}$box]
}
