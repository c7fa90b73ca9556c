source $::env(SCRIPTS_DIR)/load.tcl
set stem $::env(REPAIR_SOURCE)
source $::env(FLOW_LIB)/scan.tcl

# a round in another mode reads that mode's own constraints in place of the flow's, and repairs hold only:
# the flow's constraints time the ring's registers on ring_clk alone, so its shift paths get no hold repair.
# The electrical round keeps the flow's constraints and only checks slew and load once more, since the
# reroute of the round before it can lengthen a net that nothing checks afterwards.
set mode [expr {[info exists ::env(REPAIR_MODE)] ? $::env(REPAIR_MODE) : ""}]
if {$mode in {"" electrical}} {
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

# nets within a tenth of a slew or load limit on the extracted parasitics, but for those kept from repair, get a strong driver: a buffer
# is sized up, any other driver gets a buffer beside it. repair_design would estimate each net again and
# miss the detours around the memories that made these nets long, and sign-off's extraction reads up to
# 1% above this one. Every round checks again, since its rerouting lengthened a net from 408 to 550 fF
# in run P14.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_count 1000
set checks [sta::redirect_string_end]
set strong [[ord::get_db] findMaster sg13g2_buf_8]
set strongest [[ord::get_db] findMaster sg13g2_buf_16]
set nets {}
foreach line [split $checks "\n"] {
  if {[regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-?[\d.]+ \((VIOLATED|MET)\)} $line -> name limit value]
      && $value > 0.9 * $limit} {
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
    if {$net ni $nets && [$net getSigType] ne "CLOCK" && ![$net isDoNotTouch]} {
      lappend nets $net
    }
  }
}
set tag [string map {_ {}} $::env(REPAIR_TARGET)]
set index 0
set repeaters 0
foreach net $nets {
  set driver [flow::driver $net]
  if {$driver eq ""} {
    continue
  }
  set inst [$driver getInst]

  # a strong driver that still misses drives a repeater halfway along the net's run, which goes up
  # the west margin and along the strip: the corner is taken at the lower end's x and the upper
  # end's y, and the loads beyond half the run move to the repeater
  if {[$inst getMaster] in [list $strong $strongest]} {
    lassign [$driver getAvgXY] found x0 y0
    set far_loads {}
    set run 0
    foreach load [flow::loads $net] {
      lassign [$load getAvgXY] found x y
      set length [expr {abs($x - $x0) + abs($y - $y0)}]
      lappend far_loads [list $length $x $y $load]
      if {$length > $run} {
        set run $length
        set end [list $x $y]
      }
    }
    if {$run == 0} {
      continue
    }
    lassign $end x1 y1
    if {$y0 < $y1} {
      set corner [list $x0 $y1]
    } else {
      set corner [list $x1 $y0]
    }
    lassign $corner xc yc
    set first [expr {abs($xc - $x0) + abs($yc - $y0)}]
    set half [expr {$run / 2.0}]
    if {$half <= $first} {
      set fraction [expr {$first > 0 ? $half / $first : 0}]
      set point [list [expr {$x0 + ($xc - $x0) * $fraction}] [expr {$y0 + ($yc - $y0) * $fraction}]]
    } else {
      set fraction [expr {($half - $first) / ($run - $first)}]
      set point [list [expr {$xc + ($x1 - $xc) * $fraction}] [expr {$yc + ($y1 - $yc) * $fraction}]]
    }
    set repeater [odb::dbInst_create $block $strong "repeat_${tag}_$repeaters"]
    set repeated [odb::dbNet_create $block "repeated_${tag}_$repeaters"]
    foreach entry $far_loads {
      if {[lindex $entry 0] > $half} {
        set load [lindex $entry 3]
        $load disconnect
        $load connect $repeated
      }
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $repeated
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm X] connect $repeated
    $repeater setLocation {*}[lmap value $point {expr {round($value)}}]
    $repeater setPlacementStatus PLACED
    set units [$block getDbUnitsPerMicron]
    utl::info FLW 932 "[$net getName]: repeater at ([format %.1f [expr {double([lindex $point 0]) / $units}]],\
      [format %.1f [expr {double([lindex $point 1]) / $units}]]) halfway along [format %.1f [expr {double($run) / $units}]] um"
    incr repeaters
    continue
  }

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
utl::info FLW 931 "[llength $nets] nets within a tenth of a slew or load limit, $index of them buffered,\
  $repeaters given a repeater"

if {$mode eq ""} {
  repair_timing_helper
} elseif {$mode ne "electrical"} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0.0 -verbose
}

# a diode beside each gate whose antenna ratio, as the router counts it, is within the margin of its
# limit: the kit's stricter deck counts a diode only from the layer that joins it, and at the memories'
# pins the gates in their layout are smaller than the area that their LEF gives
if {[info exists ::env(ANTENNA_RATIO_MARGIN)] && $mode eq ""} {
  set threshold [expr {1.0 - $::env(ANTENNA_RATIO_MARGIN) / 100.0}]
  set antenna_report $::env(REPORTS_DIR)/$::env(REPAIR_TARGET)_antenna_ratios.log
  check_antennas -verbose -report_file $antenna_report
  set source [open $antenna_report]
  set worst [dict create]
  set net_name ""
  set pin_name ""
  set ratio ""
  while {[gets $source line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net_name]} {
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
    } elseif {[regexp {(Partial|Cumulative) area ratio:\s+([\d.]+)} $line -> kind ratio]} {
    } elseif {[regexp {Required ratio:\s+([\d.]+) \((Gate|Cumulative) area\)} $line -> required]
              && $ratio ne "" && $required > 0 && $required <= 1000 && $ratio / $required > $threshold} {
      set key [list $net_name $pin_name]
      if {![dict exists $worst $key] || [dict get $worst $key] < $ratio / $required} {
        dict set worst $key [expr {$ratio / $required}]
      }
    }
  }
  close $source
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set diodes 0
  set earlier [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] margin_diode_*]]
  dict for {key share} $worst {
    lassign $key net_name pin_name
    set net [$block findNet $net_name]
    set iterm [$block findITerm $pin_name]
    if {$net eq "NULL" || $iterm eq "NULL"} {
      error "antenna report names $net_name $pin_name, which the design lacks"
    }
    lassign [$iterm getAvgXY] found x y
    # numbered on from an earlier round's diodes, since a name in use gives no instance
    set inst [odb::dbInst_create $block $diode "margin_diode_[expr {$earlier + $diodes}]"]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm A] connect $net
    $net setDoNotTouch $kept
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    utl::info FLW 933 "$pin_name at [format %.2f $share] of its antenna limit: diode beside it"
    incr diodes
  }
  utl::info FLW 934 "$diodes diodes beside gates over [format %.2f $threshold] of an antenna limit"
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
