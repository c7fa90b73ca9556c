source $::env(LEVEL_DIR)/setup.tcl
source $::env(FLOW_LIB)/clock_tree.tcl

set block [ord::get_db_block]

# the tree builder would balance the memories against the registers and clock them late, after
# their capture registers, so they join the built tree instead; the partitions' clock pins, which
# the detach takes too, go back on their gates at once
set ::memory_clocks {}
foreach entry [flow::detach_memory_clocks] {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {[[$inst getMaster] getName] eq "channel"} {
    [$inst findITerm $pin_name] connect [$block findNet $net_name]
  } else {
    lappend ::memory_clocks $entry
  }
}
set clock_net [[$block findBTerm clk] getNet]
set strip [flow::strip_box]
set strip_x [flow::microns [$strip xMin]]
set strip_y [flow::microns [$strip yMin]]

# non-leaf clock nets run on Metal4 to TopMetal1, and are estimated as Metal5
set tech [[ord::get_db] getTech]
set signal_layers [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]-[[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set_routing_layers -signal $signal_layers -clock Metal4-TopMetal1
set_wire_rc -clock -layer Metal5

proc clock_buffer {net master x y name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation [flow::dbu $x] [flow::dbu $y]
  $buffer setPlacementStatus PLACED
  return $output
}

# equal steps along a straight run, the last buffer at its end; returns the net that the last one drives
proc trunk_run {net x1 y1 x2 y2 name} {
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set steps [expr {max(1, int(ceil($length / $::trunk_spacing - 1e-6)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set fraction [expr {double($step) / $steps}]
    set x [expr {$x1 + ($x2 - $x1) * $fraction}]
    set y [expr {$y1 + ($y2 - $y1) * $fraction}]
    set net [clock_buffer $net $::trunk_cell $x $y ${name}_$step]
  }
  return $net
}

# each half of the taps gets a run to its own centre, so every path from the root has the same
# buffers over the same lengths; returns the tap nets in the order of the taps
proc binary_trunk {net x y taps name} {
  if {[llength $taps] == 1} {
    return [list $net]
  }
  set half [expr {[llength $taps] / 2}]
  set nets {}
  foreach side [list [lrange $taps 0 $half-1] [lrange $taps $half end]] suffix {a b} {
    set centre [expr {([lindex $side 0] + [lindex $side end]) / 2.0}]
    set branch [trunk_run $net $x $y $centre $y $name$suffix]
    lappend nets {*}[binary_trunk $branch $centre $y $side $name$suffix]
  }
  return $nets
}

# partitions from west to east, each with its clock pin and the clock gate that drives it
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "channel"} {
    lappend partitions [list [lindex [$inst getLocation] 0] $inst]
  }
}
set taps {}
set partition_gates {}
set ::tap_partitions {}
foreach entry [lsort -integer -index 0 $partitions] {
  set pin [[lindex $entry 1] findITerm clk]
  lappend ::tap_partitions [[lindex $entry 1] getName]
  lassign [$pin getAvgXY] found x y
  lappend taps [flow::microns $x]
  lappend partition_gates [[flow::driver [$pin getNet]] getInst]
}

# sinks of the port: registers, clock gates and the ring's test clock mux
set sinks {}
set ring_mux ""
foreach load [flow::loads $clock_net] {
  $load disconnect
  if {[[[$load getInst] getMaster] getName] eq "sg13g2_mux2_1"} {
    set ring_mux $load
  } elseif {[$load getInst] ni $partition_gates} {
    lappend sinks $load
  }
}
if {$ring_mux eq ""} {
  error "no test clock mux on the clock port's net"
}

# trunk: a buffer at the port in the southwest corner, buffers up the column of the west margin to the
# strip, then along the strip's bottom row to the centre of the taps and down a binary tree to each
# partition's clock pin; buf_16 every 550 um of Metal5 keeps the slew at each buffer under 0.1 ns at the
# slow corner
set ::trunk_cell sg13g2_buf_16
set ::trunk_spacing 550.0
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_y [flow::microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set column_x [expr {$strip_x + 2.0}]
set net [clock_buffer $clock_net $::trunk_cell $column_x $port_y trunk]
set net [trunk_run $net $column_x $port_y $column_x $strip_y column]
set strip_entry $net
set root [expr {([lindex $taps 0] + [lindex $taps end]) / 2.0}]
set net [trunk_run $net $column_x $strip_y $root $strip_y root]
set tap_nets [binary_trunk $net $root $strip_y $taps tap]

# the trunk takes no wide rule: the global router dropped the rule on seven of its nets to ease
# congestion, and the detailed router's repair round then broke their connectivity (DRT-0206)

# each partition's clock gate beside its pin, on its tap; the gate, a weak cell, drives only a buffer,
# which drives the partition's clock pin and the wire inside the partition to its tree's root
set index 0
foreach gate $partition_gates tap_x $taps tap_net $tap_nets {
  $gate setLocation [flow::dbu $tap_x] [flow::dbu $strip_y]
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect $tap_net
  set gated [[$gate findITerm GCLK] getNet]
  set pins [flow::loads $gated]
  set partition_net [clock_buffer $gated $::trunk_cell $tap_x $strip_y partition_$index]
  foreach pin $pins {
    $pin disconnect
    $pin connect $partition_net
  }
  incr index
}

proc nearest_tap {iterm taps y} {
  lassign [$iterm getAvgXY] found sink_x sink_y
  set best 0
  set distance 1e12
  for {set index 0} {$index < [llength $taps]} {incr index} {
    set d [expr {abs($sink_x - [flow::dbu [lindex $taps $index]]) + abs($sink_y - [flow::dbu $y])}]
    if {$d < $distance} {
      set distance $d
      set best $index
    }
  }
  return $best
}

# groups below each tap, each with a root buffer at the tap, which is where padding goes once
# the trees are built: the registers on a local tree, and each clock gate on a net of its own
set ::clock_groups {}
set tree_nets {}
set gate_index 0
set local {}
foreach sink $sinks {
  set inst [$sink getInst]
  set tap [nearest_tap $sink $taps $strip_y]
  if {[$inst findITerm GCLK] ne "NULL"} {
    set name gate_$gate_index
    set root_net [clock_buffer [lindex $tap_nets $tap] sg13g2_buf_8 [lindex $taps $tap] $strip_y $name]
    $sink connect $root_net
    lappend ::clock_groups [list $tap clkbuf_$name]
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    incr gate_index
  } else {
    dict lappend local $tap $sink
  }
}
dict for {tap loads} $local {
  set name local_$tap
  set root_net [clock_buffer [lindex $tap_nets $tap] sg13g2_buf_8 [lindex $taps $tap] $strip_y $name]
  foreach load $loads {
    $load connect $root_net
  }
  lappend ::clock_groups [list $tap clkbuf_$name]
  lappend tree_nets clknet_$name
}

# the ring's registers lie along the whole strip, so their tree behind the test clock mux is long: in
# shift the mux takes clk from the strip's entry, well ahead of the taps, and its root is padded there
set name ring_mux
set root_net [clock_buffer $strip_entry $::trunk_cell $column_x $strip_y $name]
$ring_mux connect $root_net

# ring_clk climbs the column beside clk, buffered from its port, to the mux's functional input
set ring_port_net [[$block findBTerm ring_clk] getNet]
set ring_loads [flow::loads $ring_port_net]
set ring_box [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
set ring_y [flow::microns [expr {([$ring_box yMin] + [$ring_box yMax]) / 2}]]
set ring_net [clock_buffer $ring_port_net $::trunk_cell [expr {$column_x + 12.0}] $ring_y ring_port]
set ring_net [trunk_run $ring_net [expr {$column_x + 12.0}] $ring_y [expr {$column_x + 12.0}] $strip_y ring_column]
foreach load $ring_loads {
  $load disconnect
  $load connect $ring_net
}
lappend ::clock_groups [list [nearest_tap $ring_mux $taps $strip_y] clkbuf_$name]

# the mux, a weak cell, drives only a buffer beside it, and a buffered run takes the ring's clock
# along the strip's bottom row to the middle of the ring's registers, where the tree has its root
set ring_clock_net [[[$ring_mux getInst] findITerm X] getNet]
set ring_sinks [flow::loads $ring_clock_net]
set sink_x 0.0
foreach sink $ring_sinks {
  lassign [$sink getAvgXY] found x y
  set sink_x [expr {$sink_x + $x}]
}
set ring_root_x [flow::microns [expr {$sink_x / [llength $ring_sinks]}]]
set mux_x [flow::microns [lindex [[$ring_mux getInst] getLocation] 0]]
set net [clock_buffer $ring_clock_net $::trunk_cell $mux_x $strip_y ring_drive]
set net [trunk_run $net $mux_x $strip_y $ring_root_x $strip_y ring_run]
foreach sink $ring_sinks {
  $sink disconnect
  $sink connect $net
}
lappend tree_nets [$net getName]

# the stage reads the tree builder's arguments after this script; IHP's fanout limit of 8
# binds the tree too, so the flags that CTS_ARGS would otherwise replace are repeated. The tree
# builder looks the nets up by their names in the database, brackets escaped, one string.
# The tree's nets take no wide rule: with one, each counted for some 300 tracks in a global
# routing cell of TopMetal1 and the strip overflowed.
set ::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "] -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -apply_ndr none]
utl::info FLW 940 "trunk built to [llength $tap_nets] taps, [llength $::clock_groups] groups, trees on [llength $tree_nets] nets"
