source $::env(LEVEL_DIR)/setup.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# partitions in a row along the south edge, after the west margin and the channels between them
# their keep-out is the gap to the strip, so they carry no halo, which would cut the strip's grid short
set x $::flow::west_margin
foreach index {0 1 2 3} {
  set partition [flow::find_macro u_channel$index]
  flow::place_block $partition $x 0.0 R0 0
  set partition_x($index) $x
  set partition_width [flow::microns [[$partition getMaster] getWidth]]
  set x [expr {$x + $partition_width + $::flow::channel_gap}]
}

set strip_top [flow::microns [$core yMax]]

# top macros on the strip's north edge with pins facing south, each over the pin-free east part of a partition
proc place_over {inst partition_x partition_width strip_top} {
  set master [$inst getMaster]
  set x [flow::snap [expr {$partition_x + $partition_width - [flow::microns [$master getWidth]] - $::flow::halo}] 0.48]
  set y [expr {$strip_top - [flow::microns [$master getHeight]]}]
  flow::place_block $inst $x $y R0 $::flow::halo
}
place_over [flow::find_macro u_timing_table0/*] $partition_x(1) $partition_width $strip_top
place_over [flow::find_macro u_timing_table1/*] $partition_x(2) $partition_width $strip_top
place_over [flow::find_macro u_map/*] $partition_x(3) $partition_width $strip_top
