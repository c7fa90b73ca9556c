source $::env(SCRIPTS_DIR)/load.tcl
set stem $::env(REPAIR_SOURCE)
source $::env(FLOW_LIB)/scan.tcl
source $::env(FLOW_LIB)/floorplan.tcl

load_design $stem.odb 5_1_grt.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/${stem}_$corner.spef
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental
set touched {}

# chain ends
proc is_flop {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}]
}

# a register whose output reaches, through gates, a register or partition of another clock: the
# source of a crossing, which sign-off wants to reach nothing in the other domain but its synchronizer
proc is_crossing_source {flop} {
  set root [flow::clock_root [$flop findITerm CLK]]
  set nets [list [[$flop findITerm Q] getNet]]
  set seen [dict create]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach load [flow::loads $net] {
        set inst [$load getInst]
        if {[dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        if {[[$inst getMaster] isBlock]} {
          if {$root ne "clk"} {
            return 1
          }
        } elseif {[$inst findITerm CLK] ne "NULL"} {
          if {[flow::clock_root [$inst findITerm CLK]] ne $root} {
            return 1
          }
        } else {
          foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
              lappend next [$iterm getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# the first stage of a synchronizer, which may not end a chain either
proc is_first_stage {flop} {
  set source [chain_driver [[$flop findITerm D] getNet]]
  return [expr {$source ne "" && [flow::clock_root [$source findITerm CLK]] ne [flow::clock_root [$flop findITerm CLK]]}]
}

# the register behind a pin of the chain, through the buffers and delay cells that hold repair put in
proc chain_driver {net} {
  while {$net ne "NULL"} {
    set driver [flow::driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      return $inst
    }
    if {[$inst findITerm A] eq "NULL" || [$inst findITerm X] eq "NULL"} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# stitching follows placement and does not look at crossings, so a chain can end on a register that
# feeds a synchronizer, which then also reaches the scan output (run P38). The nearest register before
# it that is no crossing source moves to the end of the chain.
set report [open $::env(REPORTS_DIR)/scan_ends.txt w]
foreach bterm [$block getBTerms] {
  if {![string match {scan_out\[*\]} [$bterm getName]]} {
    continue
  }
  set sink $bterm
  set net [$bterm getNet]
  set last ""
  while {$net ne "NULL"} {
    set driver [flow::driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      set last $inst
      break
    }
    if {[$inst findITerm A] eq "NULL" || [$inst findITerm X] eq "NULL"} {
      break
    }
    set sink [$inst findITerm A]
    set net [$sink getNet]
  }
  if {$last eq ""} {
    continue
  }
  if {![is_crossing_source $last]} {
    puts $report "[$bterm getName] ends on [$last getName]"
    continue
  }
  set order [list $last]
  set moved ""
  while {[llength $order] < 64} {
    set previous [chain_driver [[[lindex $order end] findITerm SCD] getNet]]
    if {$previous eq ""} {
      break
    }
    if {![is_crossing_source $previous] && ![is_first_stage $previous]} {
      set moved $previous
      break
    }
    lappend order $previous
  }
  if {$moved eq ""} {
    error "[$bterm getName] ends on crossing source [$last getName], and no register near the end can replace it"
  }
  set follower [[lindex $order end] findITerm SCD]
  set moved_scan [$moved findITerm SCD]
  set into_moved [$moved_scan getNet]
  set out_of_moved [$follower getNet]
  set last_net [[$last findITerm Q] getNet]
  $follower disconnect
  $follower connect $into_moved
  $moved_scan disconnect
  $moved_scan connect $last_net
  $sink disconnect
  $sink connect $out_of_moved
  lappend touched $into_moved $out_of_moved $last_net
  puts $report "[$bterm getName] ends on [$moved getName], moved from before [[$follower getInst] getName];\
    [$last getName] feeds another clock"
  utl::info FLW 960 "[$bterm getName]: [$moved getName] moved to the end of the chain, behind [$last getName]"
}
close $report

# clock nets near the clock-path slew limit: the buffered run from the test clock mux reaches the
# ring's registers in the east, and a copy of its last buffer and its twins hung 1,120 um from their
# driver at 0.355 ns (run P38); a buffer halfway between the driver and its loads takes them all. The
# memories' clock nets are left as they are, since a buffer would clock a memory later than the tree
# was built for.
set limit 0.3
set strongest [[ord::get_db] findMaster sg13g2_buf_16]
set inserted 0
foreach net [$block getNets] {
  set driver [flow::driver $net]
  if {[$net getSigType] ne "CLOCK" || $driver eq "" || ![flow::is_buffer [$driver getInst]]} {
    continue
  }
  set worst 0.0
  set loads [flow::loads $net]
  foreach load $loads {
    if {[[[$load getInst] getMaster] isBlock]} {
      set worst 0.0
      break
    }
    set pin [get_pins -quiet [[$load getInst] getName]/[[$load getMTerm] getName]]
    if {$pin ne ""} {
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  if {$worst <= 0.9 * $limit} {
    continue
  }
  set x 0.0
  set y 0.0
  foreach load $loads {
    lassign [$load getAvgXY] found load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set x [expr {round(($driver_x + $x / [llength $loads]) / 2)}]
  set y [expr {round(($driver_y + $y / [llength $loads]) / 2)}]
  set buffer [odb::dbInst_create $block $strongest clkbuf_slew_$inserted]
  set output [odb::dbNet_create $block clknet_slew_$inserted]
  $output setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend touched $net
  utl::info FLW 961 "[$net getName]: [llength $loads] loads at [format %.3f $worst] ns moved behind [$buffer getName]\
    at ([format %.1f [flow::microns $x]], [format %.1f [flow::microns $y]])"
  incr inserted
}
utl::info FLW 962 "$inserted clock nets buffered for slew"

# hold on the flow's constraints, since the new buffers clock part of the ring's registers later
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0.0 -verbose

# only new and resized cells move, and the clock tree stays where it was routed
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $routed [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

set rerouted 0
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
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
utl::info FLW 963 "$rerouted nets rerouted after the ECO"
global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/$::env(REPAIR_TARGET)_drc.rpt
detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
source $::env(FLOW_LIB)/antenna_route.tcl
check_antennas -report_file $::env(REPORTS_DIR)/$::env(REPAIR_TARGET)_antennas.log
if {![design_is_routed]} {
  error "nets left unrouted after the ECO"
}

remove_fillers
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/$::env(REPAIR_TARGET).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(REPAIR_TARGET).sdc
