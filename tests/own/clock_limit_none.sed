/^set_max_transition -clock_path/d
