# fill goes in ahead of the router, which then routes clean around it
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
