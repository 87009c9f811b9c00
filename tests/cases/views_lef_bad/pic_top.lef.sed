# a signal pin moved off the die edge, Metal5 left open and a TopMetal2 obstruction
/^  PIN smp_valid$/,/^  END smp_valid$/s/RECT  *\([0-9.]*\) [0-9.]* \([0-9.]*\) [0-9.]* ;/RECT \1 900.00 \2 901.00 ;/
/^    LAYER Metal5 ;$/{N;d}
s/^  END$/    LAYER TopMetal2 ;\n      RECT 0.000 0.000 10.000 10.000 ;\n  END/
