source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/scan.tcl

set ::flow::halo 10.0

# the strip starts a keep-out above the partitions, on the row grid
proc flow::strip_bottom {} {
  set height [flow::microns [[[flow::find_macro u_channel0] getMaster] getHeight]]
  return [flow::snap [expr {$height + $::flow::halo}] 3.78]
}
