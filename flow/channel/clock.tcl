# with the tree built the port budgets count from the mean arrival at the registers, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

flow::sinks_to_leaves clk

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
