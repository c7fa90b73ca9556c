# with the tree built the port budgets count from the mean arrival at the registers, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# the frame band's branch onto the clock port's net, beside the tree's root
set block [ord::get_db_block]
set band_first [lindex [flow::loads $::band_source] 0]
$band_first disconnect
$band_first connect [[$block findBTerm clk] getNet]
odb::dbNet_destroy $::band_source

# a strong buffer at the clock pin drives the wires to the tree's root and the band's branch, so the
# port itself, which the top drives, sees one small load
set port_net [[$block findBTerm clk] getNet]
set loads [flow::loads $port_net]
lassign [[$band_first getInst] getLocation] pin_x pin_y
set pin_net [flow::clock_buffer $port_net sg13g2_buf_16 [flow::microns $pin_x] [flow::microns $pin_y] pin]
foreach load $loads {
  $load disconnect
  $load connect $pin_net
}

flow::sinks_to_leaves clk

# the tree builder balances the clock gates against each other but not the trees below them, which
# differ by up to 0.7 ns: every gated tree and the band are brought to the mean arrival of the ungated
# registers at the slow corner, the late ones fed from nearer the root, then each padded
estimate_parasitics -placement
set clock_net [[$block findBTerm clk] getNet]
set elsewhere [dict create]
foreach iterm [flow::registers_below [[$::band_root findITerm X] getNet]] {
  dict set elsewhere $iterm 1
}
foreach gate [flow::gates_below $clock_net] {
  foreach iterm [flow::registers_below [[$gate findITerm GCLK] getNet]] {
    dict set elsewhere $iterm 1
  }
}
set ungated {}
foreach iterm [flow::registers_below $clock_net] {
  if {![dict exists $elsewhere $iterm]} {
    lappend ungated $iterm
  }
}
set target [flow::mean_arrival $ungated max]
set roots [flow::gate_roots $clock_net $target]
lappend roots [list [$::band_root getName] $target]
set padding [flow::pad_to_targets $roots]
set report [open $::env(REPORTS_DIR)/clock_groups.txt w]
puts $report [format "ungated registers %d, mean %.3f ns at the slow corner" [llength $ungated] $target]
foreach root $roots {
  set name [lindex $root 0]
  set registers [flow::registers_below [[[$block findInst $name] findITerm X] getNet]]
  puts $report [format "%-18s registers %4d padding %d mean %.3f" $name [llength $registers] \
    [expr {[dict exists $padding $name] ? [dict get $padding $name] : 0}] [flow::mean_arrival $registers max]]
}
close $report
utl::info FLW 944 [format "%d gated trees and the band padded to %.3f ns" [expr {[llength $roots] - 1}] $target]

# memories on the tree well ahead of the registers that capture their read data: a memory
# samples its inputs about 1 ns after its clock edge at the slow corner (setup -0.9 ns, hold 1.0 ns),
# so the lead returns that time to its write paths, which have ample setup slack
flow::attach_memory_clocks $::memory_clocks 0.9 sg13g2_buf_8
detailed_placement
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
