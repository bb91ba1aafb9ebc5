s/1'b0, negative\[k-1\]}/1'b0, negative[k-1] \& (k != 3)}/
