s/{(M-1){negate}} & multiplier\[M-2:0\]/(M-1)'(0)/
