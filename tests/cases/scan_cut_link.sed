# Bad chain: the first scan input in the netlist tied low
0,/\.SCD([^)]*)/s//.SCD(1'b0)/
