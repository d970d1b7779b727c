# Deliberate test fault: the first scan flop in the netlist takes a constant in place of its scan input
0,/\.SCD([^)]*)/s//.SCD(1'b0)/
