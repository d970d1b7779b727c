/u_core_ready_sync/,/);/{
  s/\.rst_n (1'b1)/.rst_n (core_rst_n)/
  s/\.d     (core_up)/.d     (1'b1)/
}
