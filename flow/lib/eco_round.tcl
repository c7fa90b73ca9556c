# an ECO round on the routed database, timed with the parasitics that sign-off extracted
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [glob $::env(PROJECT_ROOT)/build/signoff/$::env(DESIGN_NAME)/parasitics/${corner}_*.spef]
}

# new and resized cells move, the rest stay where they are
set untouched {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend untouched $inst
  }
}
remove_fillers
global_route -start_incremental

source $::env(LEVEL_DIR)/eco.tcl

foreach inst $untouched {
  $inst setPlacementStatus PLACED
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(RESULTS_DIR)/6_1_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_eco.sdc
