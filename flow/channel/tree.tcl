source $::env(FLOW_LIB)/scan.tcl
source $::env(FLOW_LIB)/clock_tree.tcl

# the tree builder would balance the memories against the registers and clock them late, after
# their capture registers, so they join the built tree instead
set ::memory_clocks [flow::detach_memory_clocks]
