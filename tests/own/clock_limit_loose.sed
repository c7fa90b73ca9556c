s/^set_max_transition -clock_path 0\.3 /set_max_transition -clock_path 0.5 /
