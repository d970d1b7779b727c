s/\.enable      (wr_valid),/.enable      (wr_valid \& wr_beat),/
