# Abstract with clk moved from Metal4 to Metal3
/^  PIN clk$/,/^  END clk$/s/LAYER Metal4 ;/LAYER Metal3 ;/
