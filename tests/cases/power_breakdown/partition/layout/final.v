module dde_partition (core_clk, wr_data);
 input core_clk;
 input wr_data;
 wire q;
 RM_IHPSG13_1P_256x64_c2_bm_bist \u_sram_h0_w0.u_macro  (.A_CLK(core_clk), .A_DIN(q));
 sg13g2_sdfrbpq_1 \u_write.beat_data[0]$_DFF_P_  (.CLK(clk_leaf), .D(buffered), .Q(q));
 sg13g2_buf_4 clkbuf_leaf_0_core_clk (.A(core_clk), .X(clk_leaf));
 sg13g2_buf_1 rebuffer12 (.A(wr_data), .X(buffered));
endmodule
