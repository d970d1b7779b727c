module dde_top (core_clk, s_axis_tdata);
 input core_clk;
 input s_axis_tdata;
 wire q;
 sg13g2_sdfrbpq_1 \u_input.beat_data[0]$_DFF_P_  (.CLK(core_clk), .D(s_axis_tdata), .Q(q));
 sg13g2_buf_2 load_slew3 (.A(q), .X(wr));
 dde_partition u_part0 (.core_clk(core_clk), .wr_data(wr));
 dde_partition u_part1 (.core_clk(core_clk), .wr_data(wr));
 dde_partition u_part2 (.core_clk(core_clk), .wr_data(wr));
 dde_partition u_part3 (.core_clk(core_clk), .wr_data(wr));
endmodule
