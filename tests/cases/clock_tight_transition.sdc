# Bad clock limit: a 20 ps transition on every clock path, which no tree meets
set_max_transition -clock_path 0.02 [all_clocks]
