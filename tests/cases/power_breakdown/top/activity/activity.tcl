set "::so::activity(core_clk)" {3.0e+08 0.5}
