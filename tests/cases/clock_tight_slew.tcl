# Bad clock budgets: a 20 ps slew, which no tree meets, with insertion and skew out of reach
set clock_insertion_budget {slow 100 typ 100 fast 100}
set clock_skew_budget {slow 100 typ 100 fast 100}
set clock_slew_budget {slow 0.020 typ 0.020 fast 0.020}
