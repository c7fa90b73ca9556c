source $::env(LEVEL_DIR)/setup.tcl
source $::env(FLOW_LIB)/read_registers.tcl

flow::place_read_registers 12.0 50.0

# four chains on clk and one through the ring registers, which the test clock mux puts on clk in test mode
flow::stitch_scan {clk {16 17 18 19} ring_clk {20}} 20.0 $::env(REPORTS_DIR)/scan_chains.txt
