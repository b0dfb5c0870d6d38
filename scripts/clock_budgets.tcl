# Clock tree budgets of emip_top by corner, derived in the specification (section Clock tree)

# Insertion and skew
# The slow budgets scaled by the kit's delay of a clock buffer stage (0.63 typical, 0.43 fast).
set clock_insertion_budget {slow 4.50 typ 2.835 fast 1.935}
set clock_skew_budget {slow 0.50 typ 0.315 fast 0.215}

# Slew
# Sign-off's 150 ps at typical, scaled to the other corners like the stage delay.
set clock_slew_budget {slow 0.214 typ 0.150 fast 0.107}
