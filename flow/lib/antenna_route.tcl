# the fill leaves no room for diodes, so it comes out for each repair and goes back before the router runs again
if {![info exists drc_report]} {
  set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
}
set route_args [list -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas
  detailed_placement
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route {*}$route_args
}
