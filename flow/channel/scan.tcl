source $::env(LEVEL_DIR)/setup.tcl
source $::env(FLOW_LIB)/read_registers.tcl

flow::place_read_registers 12.0 50.0

# four chains on clk, stitched by location once the cells have places
flow::stitch_scan {clk {0 1 2 3}} 20.0 $::env(REPORTS_DIR)/scan_chains.txt
