# Deliberate test fault: the tile-stream ready register loses its reset value
/if (!rst_n) begin/,/end else begin/{/s_axis_tready <= 1'b0;/d}
