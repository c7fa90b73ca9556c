source $::env(LEVEL_DIR)/setup.tcl

# rows only in the strip, and a placement blockage over the partitions, channels and margins below it
set block [ord::get_db_block]
set die [$block getDieArea]
set strip_bottom [flow::strip_bottom]
foreach row [$block getRows] {
  if {[flow::microns [[$row getBBox] yMin]] < $strip_bottom - 0.01} {
    odb::dbRow_destroy $row
  }
}
odb::dbBlockage_create $block [$die xMin] [$die yMin] [$die xMax] [flow::dbu $strip_bottom]

source $::env(FLOW_LIB)/rows.tcl
