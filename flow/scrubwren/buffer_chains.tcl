source $::env(FLOW_LIB)/scan.tcl

# repair_timing strings rebuffer cells into chains on a path's side branch and then fails on
# the path: every run of three or more, each driving only the next, comes out. Setup is repaired
# again on the extracted parasitics after detailed routing, since repair_timing stopped here on
# an inconsistent parasitics state (EST-0104) once the chains had gone.
proc rebuffer {inst} {
  return [expr {[string match rebuffer* [lindex [split [$inst getName] /] end]] && [flow::is_buffer $inst]}]
}
set block [ord::get_db_block]
set runs {}
foreach inst [$block getInsts] {
  if {![rebuffer $inst]} {
    continue
  }
  set driver [flow::driver [[$inst findITerm A] getNet]]
  if {$driver ne "" && [rebuffer [$driver getInst]]} {
    continue
  }
  set run [list $inst]
  set current $inst
  while {1} {
    set loads [flow::loads [[$current findITerm X] getNet]]
    if {[llength $loads] != 1 || ![rebuffer [[lindex $loads 0] getInst]]} {
      break
    }
    set current [[lindex $loads 0] getInst]
    lappend run $current
  }
  if {[llength $run] >= 3 && ![llength [[[$current findITerm X] getNet] getBTerms]]} {
    lappend runs $run
  }
}

# the chain's input net takes over its loads; remove_buffers crashed on these inside an
# incremental global route
global_route -start_incremental
set removed 0
foreach run $runs {
  set source [[[lindex $run 0] findITerm A] getNet]
  foreach load [flow::loads [[[lindex $run end] findITerm X] getNet]] {
    $load disconnect
    $load connect $source
  }
  foreach cell $run {
    set output [[$cell findITerm X] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    incr removed
  }
}
utl::info FLW 951 "$removed rebuffer cells in [llength $runs] chains removed"
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
