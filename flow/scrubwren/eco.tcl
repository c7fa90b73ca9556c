# setup, then hold with the margin that sign-off leaves
repair_timing -setup -verbose
repair_timing -hold -hold_margin 0.05 -verbose
