# rtl/rx_path.sv: rx_accept_valid without reset and never cleared once set
/^      rx_accept_valid <= 1'b0;$/d
/^      rx_accept_valid <= accept != '0;$/d
/^  \/\/ Acknowledge requests$/a\
  always_ff @(posedge clk) begin\
    rx_accept_valid <= rx_accept_valid || accept != '0;\
  end\

