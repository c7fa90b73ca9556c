# hold of the edited top on the constraints of shift, where the test clock mux puts the ring's registers on
# clk: the new leaves of the ring clock and the incremental reroute move the ring's clock arrivals by tens
# of ps, and release 1.0 left some shift paths within 0.05 ns
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_eco1_setup.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/scrubwren/shift.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/5_eco1_setup_$corner.spef
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

report_worst_slack -min -digits 4

set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# only the paths that miss get delay, so that release 1.0's paths within the flow's margin stay as they were
repair_timing -hold -hold_margin 0.01 -setup_margin 0.0 -verbose

# the new hold buffers are legalized with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $routed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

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
utl::info FLW 961 "$rerouted nets rerouted after the hold repair"
global_route -end_incremental
source $::env(FLOW_LIB)/fill.tcl

set drc_report $::env(REPORTS_DIR)/eco1_hold_drc.rpt
detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
source $::env(FLOW_LIB)/antenna_route.tcl
if {![design_is_routed]} {
  error "nets left unrouted after the hold repair"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log
report_worst_slack -min -digits 4
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/6_start.sdc $::env(RESULTS_DIR)/5_route.sdc
