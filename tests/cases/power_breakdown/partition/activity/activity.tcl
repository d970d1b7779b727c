set "::so::activity(core_clk)" {3.0e+08 0.5}
set "::so::activity(u_sram_h0_w0.u_macro.A_WEN)" {1.0e+07 0.1}
set "::so::activity(u_sram_h0_w0.u_macro.A_REN)" {1.0e+07 0.1}
