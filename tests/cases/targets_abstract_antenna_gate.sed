# Abstract without the gate area of clk
/^  PIN clk$/,/^  END clk$/{/ANTENNAGATEAREA/d}
