# the response valid register keeps its value through the fab reset
0,/out_valid_q <= 1'b0;/{//d}
