# the first cell of chain 0 left out of the description
0,/^    u_/{/^    u_/d}
