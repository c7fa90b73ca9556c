# slew, load and setup of the edited top on the functional constraints: the copied cones are placed beside
# their pins with no buffering, so a new gate can drive a long wire, as one driving a frame loop's clock
# gate did at 3.4 ns of slew; release 1.0's nets have no miss, so the repair buffers the edit's nets and
# sizes the cells on their paths, which the frozen check then names
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_eco1_edit.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/scrubwren/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/5_eco1_edit_$corner.spef
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

report_worst_slack -max -digits 4
report_check_types -max_slew -max_capacitance -violators

set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin 0.0 -skip_pin_swap -skip_gate_cloning -verbose

# the new buffers and the resized new cells are legalized with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $routed $name]
      && [dict get $routed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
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

set changed {}
set rerouted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $routed $name] && [dict get $routed $name] eq $now} {
    continue
  }
  if {[dict exists $routed $name]} {
    lappend changed $name
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
utl::info FLW 962 "[llength $changed] cells of the edited database resized or moved: [lrange $changed 0 20]"
utl::info FLW 963 "$rerouted nets rerouted after the setup and slew repair"
global_route -end_incremental
source $::env(FLOW_LIB)/fill.tcl

set drc_report $::env(REPORTS_DIR)/eco1_setup_drc.rpt
detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
source $::env(FLOW_LIB)/antenna_route.tcl
if {![design_is_routed]} {
  error "nets left unrouted after the setup and slew repair"
}
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_eco1_setup.odb
