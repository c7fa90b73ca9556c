source $::env(FLOW_LIB)/global_route.tcl
source $::env(LEVEL_DIR)/setup.tcl
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/scan.tcl

# the west margin carries every southwest port up to the strip, and with Metal2 at its usual
# adjustment sixteen of them crossed the first partition; Metal2 keeps 80% there and in the
# channels, and the strip its usual 35%
set strip [flow::strip_box]
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_region_adjustment [list [flow::microns [$strip xMin]] [flow::microns [$strip yMin]] \
  [flow::microns [$strip xMax]] [flow::microns [$strip yMax]]] -layer Metal2 -adjustment 0.56

# the strip's horizontal traffic converges on the timing accumulator between the timing tables,
# where Metal3 at its usual 0.5 overflowed by some 1,000 routing cells and 0.3 routed clean in a strip of
# 347.76 um; in the strip of 321.30 um the band under the first table's east end still overflowed by
# four cells at 0.15 on Metal3 and Metal5
set_global_routing_layer_adjustment Metal3 0.12
set_global_routing_layer_adjustment Metal5 0.10

# the partition's abstract has no antenna values, so the router's check passes nets across its edge
# that break the rule in the layout: a diode goes beside each of its inputs, on the strip's bottom
# row above the pin, and beside each gate that one of its outputs drives
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set strip_y [$strip yMin]
set sites {}
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "channel"} {
    continue
  }
  foreach pin [$partition getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[[$pin getMTerm] getIoType] eq "INPUT"} {
      lassign [$pin getAvgXY] found x y
      lappend sites [list $net $x $strip_y]
    } else {
      foreach load [flow::loads $net] {
        lappend sites [list $net {*}[[$load getInst] getLocation]]
      }
    }
  }
}
# the nets from the partitions' outputs are kept from repair, so each is opened for its diode
set count 0
foreach site $sites {
  lassign $site net x y
  set inst [odb::dbInst_create $block $diode partition_diode_$count]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $kept
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr count
}
utl::info FLW 950 "$count antenna diodes at the partitions' pins and the gates that they drive"
global_connect
detailed_placement
