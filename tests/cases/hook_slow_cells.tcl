# Bad hook timing: every cell 60% slower on late paths
set_timing_derate -late 1.6 -cell_delay
