/^  PIN clk$/,/^  END clk$/s/RECT .*/RECT  100.008 0 100.032 0.084 ;/
