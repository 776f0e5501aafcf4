# rtl/error_injector.sv: tx_valid unknown while the core is in reset
s/^      tx_valid <= 1'b0;$/      tx_valid <= 1'bx;/
