/^  PIN soft_ready$/,/^  END soft_ready$/s/RECT  2627.9 0 2628.1 0.72 ;/RECT  2628.38 0 2628.58 0.72 ;/
