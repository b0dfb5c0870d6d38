# Bad clock budgets: 1 ps of skew, which no tree meets, with insertion and slew out of reach
set clock_insertion_budget {slow 100 typ 100 fast 100}
set clock_skew_budget {slow 0.001 typ 0.001 fast 0.001}
set clock_slew_budget {slow 100 typ 100 fast 100}
