source $::env(SCRIPTS_DIR)/load.tcl
set stem $::env(REPAIR_SOURCE)
source $::env(FLOW_LIB)/scan.tcl

# a round in another mode reads that mode's own constraints in place of the flow's, and repairs hold only:
# the flow's constraints time the ring's registers on ring_clk alone, so its shift paths get no hold repair
set mode [expr {[info exists ::env(REPAIR_MODE)] ? $::env(REPAIR_MODE) : ""}]
if {$mode eq ""} {
  load_design $stem.odb 5_1_grt.sdc
} else {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$stem.odb
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)/$mode.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# nets that repair adds have no parasitics until the next round extracts them
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/${stem}_$corner.spef
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# cells as routed
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# the fill comes out, and the global routes open for the nets that change
remove_fillers
global_route -start_incremental

if {$mode eq ""} {
  # nets within a tenth of a slew or load limit on the extracted parasitics get a strong driver: a buffer
  # is sized up, any other driver gets a buffer beside it. repair_design would estimate each net again and
  # miss the detours around the memories that made these nets long, and sign-off's extraction reads up to
  # 1% above this one.
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_count 1000
  set checks [sta::redirect_string_end]
  set strong [[ord::get_db] findMaster sg13g2_buf_8]
  set nets {}
  foreach line [split $checks "\n"] {
    if {[regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-?[\d.]+ \((VIOLATED|MET)\)} $line -> name limit value]
        && $value > 0.9 * $limit} {
      set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
      if {$net ni $nets && [$net getSigType] ne "CLOCK"} {
        lappend nets $net
      }
    }
  }
  set tag [string map {_ {}} $::env(REPAIR_TARGET)]
  set index 0
  foreach net $nets {
    set driver [flow::driver $net]
    if {$driver eq "" || [[$driver getInst] getMaster] in [list $strong [[ord::get_db] findMaster sg13g2_buf_16]]} {
      continue
    }
    set inst [$driver getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      $inst swapMaster $strong
      continue
    }
    set buffer [odb::dbInst_create $block $strong "drive_${tag}_$index"]
    set driven [odb::dbNet_create $block "driven_${tag}_$index"]
    foreach load [flow::loads $net] {
      $load disconnect
      $load connect $driven
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $driven
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $driven
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    incr index
  }
  utl::info FLW 931 "[llength $nets] nets within a tenth of a slew or load limit, $index of them buffered"

  repair_timing_helper
} else {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0.0 -verbose
}
# the clock tree stays where it was routed: a trunk net's wide rule broke the router's connectivity
# check once legalization had moved its buffers beside new hold buffers
set locked {}
foreach inst [$block getInsts] {
  set output [$inst findITerm X]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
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

set drc_report $::env(REPORTS_DIR)/$::env(REPAIR_TARGET)_drc.rpt
detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
source $::env(FLOW_LIB)/antenna_route.tcl
check_antennas -report_file $::env(REPORTS_DIR)/$::env(REPAIR_TARGET)_antennas.log
if {![design_is_routed]} {
  error "nets left unrouted after repair"
}

remove_fillers
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/$::env(REPAIR_TARGET).odb
if {$mode eq ""} {
  write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(REPAIR_TARGET).sdc
} else {
  file copy -force $::env(RESULTS_DIR)/$stem.sdc $::env(RESULTS_DIR)/$::env(REPAIR_TARGET).sdc
}
