# Deliberate test fault: the tile-stream ready register loses its reset and its data input is left open
/u_input\.s_axis_tready\$_DFF/,/;/{s/\.RESET_B([^)]*)/.RESET_B(1'b1)/;s/\.D([^)]*)/.D(1'bz)/}
