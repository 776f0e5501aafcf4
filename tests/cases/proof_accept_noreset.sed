# rtl/rx_path.sv: mutant 3 of the sign-off draw, rx_accept_valid without reset
/^      rx_accept_valid <= 1'b0;$/d
/^      rx_accept_valid <= accept != '0;$/d
/^  \/\/ Acknowledge requests$/a\
  always_ff @(posedge clk) begin\
    rx_accept_valid <= accept != '0;\
  end\

