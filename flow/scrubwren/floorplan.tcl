source $::env(LEVEL_DIR)/setup.tcl

# cells as synthesized, without the buffers that abc leaves; the partitions count as none
remove_buffers
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "channel"} {
    lappend partitions $inst
  }
}

# each partition output meets its clamp first, so its net takes no repair buffer; hold is repaired
# behind the clamps
foreach partition $partitions {
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getIoType] eq "OUTPUT"} {
      $net setDoNotTouch 1
    }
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

# the strip: full width above the partitions' keep-out, as tall as 52% needs
set row_height 3.78
set strip_left [expr {16 * 0.48}]
set strip_width [expr {$block_width - 2 * $strip_left}]
set strip_bottom [flow::strip_bottom]
set strip_height [flow::snap [expr {($cell_area + $macro_area) / 0.52 / $strip_width}] $row_height]
set block_height [expr {$strip_bottom + $strip_height + 2 * $row_height}]
utl::info FLW 911 [format "scrubwren block %.2f x %.2f um (%.2f:1), strip %.2f um tall" $block_width $block_height \
  [expr {$block_width / $block_height}] $strip_height]

# the core is the whole block, since the floorplan and the placer refuse a partition taller than the core;
# rows and placement stay in the strip
set ::env(DIE_AREA) [list 0 0 $block_width $block_height]
set ::env(CORE_AREA) [list $strip_left $row_height [expr {$block_width - $strip_left}] [expr {$block_height - 2 * $row_height}]]
