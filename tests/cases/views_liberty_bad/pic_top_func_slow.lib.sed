# clock to output of soft_valid 4.8 ns too long at its smallest loads
/pin("soft_valid")/,/cell_fall/s/values("[0-9.]*,[0-9.]*,/values("9.00000,9.10000,/
