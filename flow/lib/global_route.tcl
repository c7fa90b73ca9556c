# a crowded Metal2 slows detailed routing most, so it keeps the most room
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# no Metal4 across a macro: the memories' Metal4 supply straps leave gaps that the global router
# counts as free but the detailed router can't use, and signals there ended in shorts
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set region [list [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
      [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
    set_global_routing_region_adjustment $region -layer Metal4 -adjustment 1.0
  }
}
