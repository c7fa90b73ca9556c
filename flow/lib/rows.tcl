source $::env(LEVEL_DIR)/setup.tcl

# no rows under a macro or its halo, nor pieces too short to meet a TopMetal1 strap
cut_rows -halo_width_x $::flow::halo -halo_width_y $::flow::halo -row_min_width 30.0
