# rtl/vc_checker.sv: mutant 100 of the control draw, next_start of the VC 0 checker stuck at 1 as the load condition of seq_q
s/^      if (next_start) begin$/      if (1'b1) begin/
