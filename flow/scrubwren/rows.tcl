source $::env(LEVEL_DIR)/setup.tcl
source $::env(FLOW_LIB)/rows.tcl

# rows only in the strip, and below it a column of the west margin, clear of the partition's keep-out,
# for the clock trunk's buffers and the repeaters of the southwest ports; the column is narrower than the shortest row that the cut above keeps,
# so its rows are made here, in the orientations that continue the strip's
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set strip_bottom [flow::dbu [flow::strip_bottom]]
set column_east [flow::dbu [expr {floor(($::flow::west_margin - $::flow::halo) / 0.48) * 0.48}]]
set lowest ""
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < $strip_bottom} {
    odb::dbRow_destroy $row
  } elseif {$lowest eq "" || [[$row getBBox] yMin] < [[$lowest getBBox] yMin]} {
    set lowest $row
  }
}
set site [$lowest getSite]
set height [$site getHeight]
set sites [expr {($column_east - [$core xMin]) / [$site getWidth]}]
set flipped [expr {[$lowest getOrient] eq "R0" ? "MX" : "R0"}]
set count 0
for {set y [expr {$strip_bottom - $height}]} {$y >= [$core yMin]} {set y [expr {$y - $height}]} {
  set orient [expr {$count % 2 ? [$lowest getOrient] : $flipped}]
  odb::dbRow_create $block column_row_$count $site [$core xMin] $y $orient HORIZONTAL $sites [$site getWidth]
  incr count
}
utl::info FLW 913 "$count rows in the trunk's column"

# no cells over the partitions and channels, and no logic placed in the column
odb::dbBlockage_create $block $column_east [$die yMin] [$die xMax] $strip_bottom
set column [odb::dbBlockage_create $block [$die xMin] [$die yMin] $column_east $strip_bottom]
$column setSoft
