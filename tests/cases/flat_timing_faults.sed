# Deliberate test fault: core_clk at 4 ns, with 3 ns of source latency ahead of the tree
s/-name core_clk -period 7.518/-name core_clk -period 4.0/
/^set_clock_uncertainty -hold/a set_clock_latency -source 3.0 [get_clocks core_clk]
