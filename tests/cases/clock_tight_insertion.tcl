# Bad clock budgets: 0.1 ns of insertion, which no tree meets, with skew and slew out of reach
set clock_insertion_budget {slow 0.10 typ 0.10 fast 0.10}
set clock_skew_budget {slow 100 typ 100 fast 100}
set clock_slew_budget {slow 100 typ 100 fast 100}
