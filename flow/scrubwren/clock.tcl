# the tree build copies the test clock mux and leaves part of the ring's flops on the copy with no buffer
# between (65 once, over the slew and fanout limits): they get leaf buffers of their own, eight flops to
# a leaf in the order of their places, and the copy drives one buffer for every eight leaves
proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

set copies 0
set ::ring_mux_copies {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clone_*u_ring_clock_mux* [$inst getName]]} {
    continue
  }
  set copy_net [[$inst findITerm X] getNet]
  set sinks {}
  foreach iterm [$copy_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list [flow::microns $x] [flow::microns $y] $iterm]
    }
  }
  set sinks [lsort -real -index 0 $sinks]
  set groups {}
  for {set first 0} {$first < [llength $sinks]} {incr first 8} {
    lappend groups [lrange $sinks $first [expr {$first + 7}]]
  }
  set leaves 0
  for {set first 0} {$first < [llength $groups]} {incr first 8} {
    set branch [lrange $groups $first [expr {$first + 7}]]
    set centres {}
    foreach group $branch {
      lappend centres [centre $group]
    }
    lassign [centre $centres] x y
    set branch_net [flow::clock_buffer $copy_net sg13g2_buf_16 $x $y copy_${copies}_[expr {$first / 8}]]
    foreach group $branch {
      lassign [centre $group] x y
      set leaf_net [flow::clock_buffer $branch_net sg13g2_buf_16 $x $y copy_${copies}_leaf_$leaves]
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $leaf_net
      }
      incr leaves
    }
  }
  utl::info FLW 945 "[$inst getName] drove [llength $sinks] flops, now behind $leaves leaf buffers"

  # the copy's name holds the hierarchy divider of the flow's own parasitics, which then never reach
  # its pins: its net timed as a bare load, 0.24 ns faster at the fast corner than sign-off read it,
  # and the shift round left 17 hold misses into the ring's copies (run P30)
  $inst rename [string map {/ _} [$inst getName]]
  lappend ::ring_mux_copies [$inst getName]
  incr copies
}

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

proc arrivals {iterms side} {
  set times {}
  foreach iterm $iterms {
    lappend times [flow::pin_arrival $iterm $side]
  }
  return $times
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# the partition's own latency from its clock pin to its registers, as its views give it
proc partition_latency {corner} {
  set file [open $::env(CHANNEL_VIEWS)/latency_$corner.txt]
  set latency [dict create {*}[read $file]]
  close $file
  return $latency
}
set latency_slow [partition_latency slow]
set latency_fast [partition_latency fast]

# a clock net with loads far from its buffer missed the clock-path slew limit once routed (0.318 ns at
# 976 um in run P14): a twin of the buffer on the same input takes the loads beyond half the reach, and
# stands halfway between the buffer's own driver and those loads, so that neither run is long; a
# buffer whose loads all lie that far moves there itself
set reach 600.0
set far_nets {}
foreach net [$block getNets] {
  set driver [flow::driver $net]
  set loads [flow::loads $net]
  if {[$net getSigType] ne "CLOCK" || $driver eq "" || [llength $loads] < 2 || ![flow::is_buffer [$driver getInst]]} {
    continue
  }
  lassign [$driver getAvgXY] found x0 y0
  set lengths {}
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    lappend lengths [flow::microns [expr {abs($x - $x0) + abs($y - $y0)}]]
  }
  set macro_loads 0
  foreach load $loads {
    if {[[[$load getInst] getMaster] getType] eq "BLOCK"} {
      incr macro_loads
    }
  }
  if {[tcl::mathfunc::max {*}$lengths] > $reach && $macro_loads == 0} {
    lappend far_nets [list $net $loads $lengths]
  }
}
set far_twins 0
foreach entry $far_nets {
  lassign $entry net loads lengths
  set buffer [[flow::driver $net] getInst]
  set upper [flow::driver [[$buffer findITerm A] getNet]]
  if {$upper eq ""} {
    continue
  }
  set far_loads {}
  set far_x 0.0
  set far_y 0.0
  foreach load $loads length $lengths {
    if {$length > $reach / 2} {
      lassign [$load getAvgXY] found x y
      lappend far_loads $load
      set far_x [expr {$far_x + $x}]
      set far_y [expr {$far_y + $y}]
    }
  }
  lassign [$upper getAvgXY] found upper_x upper_y
  set x [expr {round(($upper_x + $far_x / [llength $far_loads]) / 2)}]
  set y [expr {round(($upper_y + $far_y / [llength $far_loads]) / 2)}]
  if {[llength $far_loads] == [llength $loads]} {
    $buffer setLocation $x $y
    utl::info FLW 944 "[$net getName]: [$buffer getName] moved halfway to its loads,\
      up to [format %.0f [tcl::mathfunc::max {*}$lengths]] um away"
    continue
  }
  set twin [odb::dbInst_create $block [$buffer getMaster] clkbuf_far_$far_twins]
  set twin_net [odb::dbNet_create $block clknet_far_$far_twins]
  incr far_twins
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$buffer findITerm A] getNet]
  [$twin findITerm X] connect $twin_net
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  foreach load $far_loads {
    $load disconnect
    $load connect $twin_net
  }
  utl::info FLW 943 "[$net getName]: [llength $far_loads] of [llength $loads] loads, up to\
    [format %.0f [tcl::mathfunc::max {*}$lengths]] um away, moved to [$twin getName]"
}
detailed_placement

# while the padding is set, the ring's registers are timed on clk through the test clock mux, as in shift
set ring_mux_cell [get_cells u_ring_clock_mux/u_cell]
set_case_analysis 1 [get_ports test_mode]
unset_disable_timing -from A1 -to X $ring_mux_cell
set_disable_timing -from A0 -to X $ring_mux_cell

estimate_parasitics -placement
set targets {}
foreach partition $::tap_partitions {
  set pin [[$block findInst $partition] findITerm clk]
  lappend targets [expr {[flow::pin_arrival $pin max] + [dict get $latency_slow mean]}]
}

# each group's registers are clocked, on average, when the partition's registers at its tap are
# at the slow corner
set roots {}
foreach group $::clock_groups {
  lassign $group tap root_name
  lappend roots [list $root_name [lindex $targets $tap]]
}
set padding [flow::pad_to_targets $roots]

# insertion and skew at each corner, the partitions' registers taken from their pins and latency
set report [open $::env(REPORTS_DIR)/clock_groups.txt w]
set everything [dict create max {} min {}]
foreach group $::clock_groups {
  lassign $group tap root_name
  set registers [flow::registers_below [[[$block findInst $root_name] findITerm X] getNet]]
  set line [format "%-16s tap %d registers %4d padding %2d target %.3f" $root_name $tap [llength $registers] \
    [expr {[dict exists $padding $root_name] ? [dict get $padding $root_name] : 0}] [lindex $targets $tap]]
  foreach side {max min} {
    set times [arrivals $registers $side]
    dict lappend everything $side {*}$times
    append line [format ", %s mean %.3f from %.3f to %.3f" $side [mean $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  puts $report $line
}
foreach partition $::tap_partitions {
  set pin [[$block findInst $partition] findITerm clk]
  set line [format "%-16s" $partition]
  foreach side {max min} latency [list $latency_slow $latency_fast] {
    set arrival [flow::pin_arrival $pin $side]
    set first [expr {$arrival + [dict get $latency min]}]
    set last [expr {$arrival + [dict get $latency max]}]
    dict lappend everything $side $first $last
    append line [format ", %s clock pin %.3f, registers from %.3f to %.3f" $side $arrival $first $last]
  }
  puts $report $line
}
foreach side {max min} corner {slow fast} {
  set times [dict get $everything $side]
  set summary [format "%s corner: insertion %.3f ns, skew %.3f ns across the block" $corner \
    [tcl::mathfunc::max {*}$times] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  puts $report $summary
  utl::info FLW 941 $summary
}
close $report

unset_case_analysis [get_ports test_mode]
unset_disable_timing -from A0 -to X $ring_mux_cell
set_disable_timing -from A1 -to X $ring_mux_cell

# memories on the tree well ahead of the registers that capture their read data, as in the partition
flow::attach_memory_clocks $::memory_clocks 0.9 sg13g2_buf_8

# where sinks are packed tightly the tree builder can leave a buffer over the fanout limit of 8: a
# twin on the same input takes the eastern half of its loads, and the net above is checked in turn
set twins 0
set split 1
while {$split} {
  set split 0
  foreach net [$block getNets] {
    set loads [flow::loads $net]
    set driver [flow::driver $net]
    if {[$net getSigType] ne "CLOCK" || [llength $loads] <= 8 || $driver eq ""
        || ![flow::is_buffer [$driver getInst]]} {
      continue
    }
    set buffer [$driver getInst]
    set twin [odb::dbInst_create $block [$buffer getMaster] clkbuf_twin_$twins]
    set twin_net [odb::dbNet_create $block clknet_twin_$twins]
    incr twins
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$buffer findITerm A] getNet]
    [$twin findITerm X] connect $twin_net
    $twin setLocation {*}[$buffer getLocation]
    $twin setPlacementStatus PLACED
    set by_x [lsort -integer -index 0 [lmap load $loads {list [lindex [$load getAvgXY] 1] $load}]]
    foreach entry [lrange $by_x [expr {[llength $by_x] / 2}] end] {
      set load [lindex $entry 1]
      $load disconnect
      $load connect $twin_net
    }
    utl::info FLW 942 "[$net getName]: [llength $loads] loads shared with [$twin getName]"
    set split 1
  }
}
detailed_placement
global_connect

# with the tree built the port budgets count from the mean arrival at the registers, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)

# the copies of the test clock mux take the functional constraint of the mux itself; with their clk
# arc free, repair met clk-launched paths to ring_out_* at -14.5 ns from here on and spent its
# passes on them (run P30)
foreach copy $::ring_mux_copies {
  set_disable_timing -from A1 -to X [get_cells $copy]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
