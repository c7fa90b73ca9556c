source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/5_route_$corner.spef
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# cells as routed
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# slew, load and timing repaired on the extracted parasitics, which the global route's estimates
# missed by up to half again on nets beside the memories
remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing_helper
detailed_placement
global_connect

# new, resized and moved cells get their nets' wires again
set rerouted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $routed $name] && [dict get $routed $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
utl::info FLW 930 "$rerouted nets rerouted after repair"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_repair_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
source $::env(FLOW_LIB)/antenna_route.tcl
check_antennas -report_file $::env(REPORTS_DIR)/5_4_repair_antennas.log
if {![design_is_routed]} {
  error "nets left unrouted after repair"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_4_repair.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_repair.sdc
