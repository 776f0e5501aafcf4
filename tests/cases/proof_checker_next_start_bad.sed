# rtl/vc_checker.sv: seq_q loaded at the end word, so an accept names the frame before
s/^      if (next_start) begin$/      if (close) begin/
