source $::env(LEVEL_DIR)/setup.tcl

# four chains on clk, stitched by location once the cells have places
flow::stitch_scan {clk {0 1 2 3}} 20.0 $::env(REPORTS_DIR)/scan_chains.txt
