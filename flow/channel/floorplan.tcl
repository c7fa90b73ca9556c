source $::env(LEVEL_DIR)/setup.tcl

# cells as synthesized, without the buffers that abc leaves
remove_buffers
lassign [flow::instance_area] cells cell_area macro_area
set summary [format "channel after synthesis: %d cells, %.0f um2 of cells, %.0f um2 of macros" $cells $cell_area $macro_area]
utl::info FLW 910 $summary
set report [open $::env(REPORTS_DIR)/synth_cells.txt w]
puts $report $summary
close $report

# core as wide as the macro stack with a traffic column of 165 um each side, and as tall as 54% needs;
# the columns are wider than the traffic needs so that four partitions and the strip make a block of about 3:1
set site_width 0.48
set row_height 3.78
set stack_width [flow::microns [[[flow::find_macro u_frame_buffer0/*] getMaster] getWidth]]
set core_width [flow::snap [expr {$stack_width + 2 * 165.0}] $site_width]
set core_height [flow::snap [expr {($cell_area + $macro_area) / 0.54 / $core_width}] $row_height]

# margins of a few sites and rows between core and edge
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]
utl::info FLW 911 [format "channel core %.2f x %.2f um" $core_width $core_height]
