source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/scan.tcl
source $::env(FLOW_LIB)/clock_tree.tcl

set block [ord::get_db_block]

# the tree builder would balance the memories against the registers and clock them late, after
# their capture registers, so they join the built tree instead
set ::memory_clocks [flow::detach_memory_clocks]

# the band between the frame buffers holds the frame writer, the drain and their read registers; a
# tree branch from the lane array reaches it only across the chip buffer and frame buffer 0, about
# 0.4 ns late, so the band gets a branch of its own down the west column from the clock pin
set clock_net [[$block findBTerm clk] getNet]
set frame0 [[flow::find_macro u_frame_buffer0/*] getBBox]
set frame1 [[flow::find_macro u_frame_buffer1/*] getBBox]
set band_bottom [$frame1 yMax]
set band_top [$frame0 yMin]
set band_west [$frame0 xMin]
set band_east [$frame0 xMax]
set band_sinks {}
foreach load [flow::loads $clock_net] {
  set inst [$load getInst]
  lassign [$inst getLocation] x y
  if {[[$load getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] eq "NULL"
      && $y > $band_bottom && $y < $band_top && $x > $band_west && $x < $band_east} {
    lappend band_sinks $load
  }
}
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [flow::microns [$pin_box xMin]]
set pin_y [expr {[flow::microns [$pin_box yMin]] - 8.0}]
set band_y [flow::microns [expr {($band_bottom + $band_top) / 2}]]
set root_x [expr {[flow::microns $band_west] + 60.0}]
# the branch joins the clock port's net only once the tree is built, or the builder would take its first
# buffer for a sink and balance it against the clock gates
set ::band_source [odb::dbNet_create $block clknet_band_source]
$::band_source setSigType CLOCK
set band_net [flow::buffer_run $::band_source [list [list $pin_x $pin_y] [list $pin_x $band_y] [list $root_x $band_y]] \
  sg13g2_buf_16 250.0 band]
set ::band_root [[flow::driver $band_net] getInst]
foreach load $band_sinks {
  $load disconnect
  $load connect $band_net
}
utl::info FLW 943 "[llength $band_sinks] registers of the frame band on [$band_net getName]"

# the builder takes the nets by name: the clock port's net, the band, and every gated net
set tree_nets [list [$clock_net getName] [$band_net getName]]
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    lappend tree_nets [[$gated getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "] -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE)]
