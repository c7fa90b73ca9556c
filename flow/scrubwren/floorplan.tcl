source $::env(LEVEL_DIR)/setup.tcl

# cells as synthesized, without the buffers that abc leaves; the partitions count as none
remove_buffers
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "channel"} {
    lappend partitions $inst
  }
}
lassign [flow::instance_area] cells cell_area block_area
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [flow::microns [$partition_master getWidth]]
set partition_height [flow::microns [$partition_master getHeight]]
set macro_area [expr {$block_area - [llength $partitions] * $partition_width * $partition_height}]
set summary [format "scrubwren after synthesis: %d cells, %.0f um2 of cells, %.0f um2 of macros" $cells $cell_area $macro_area]
utl::info FLW 910 $summary
set report [open $::env(REPORTS_DIR)/synth_cells.txt w]
puts $report $summary
close $report

# four partitions in a row along the south edge, with the margins and channels of the setup
set block_width [flow::snap [expr {4 * $partition_width + 3 * $::flow::channel_gap + $::flow::west_margin \
  + $::flow::east_margin}] 0.48]

# the strip: full width above the partitions' keep-out, 85 rows tall. The height was fixed at RTL freeze
# (commit c8c38fc), where 52% of the synthesis needed it, and the changes since then fill the same strip,
# which keeps the block within its die area (specification, Floorplan)
set row_height 3.78
set strip_left [expr {16 * 0.48}]
set strip_width [expr {$block_width - 2 * $strip_left}]
set strip_bottom [flow::strip_bottom]
set strip_height [expr {85 * $row_height}]
utl::info FLW 915 [format "scrubwren strip at %.1f%% at sizing" [expr {100.0 * ($cell_area + $macro_area) / ($strip_width * $strip_height)}]]
set block_height [expr {$strip_bottom + $strip_height + 2 * $row_height}]
utl::info FLW 911 [format "scrubwren block %.2f x %.2f um (%.2f:1), strip %.2f um tall" $block_width $block_height \
  [expr {$block_width / $block_height}] $strip_height]

# the core is the whole block, since the floorplan and the placer refuse a partition taller than the core;
# rows and placement stay in the strip
set ::env(DIE_AREA) [list 0 0 $block_width $block_height]
set ::env(CORE_AREA) [list $strip_left $row_height [expr {$block_width - $strip_left}] [expr {$block_height - 2 * $row_height}]]
