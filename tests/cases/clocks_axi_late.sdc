# Functional constraints with s_axi_aclk arriving 0.3 ns late at its pin
source flow/constraints/func.sdc
set_clock_latency -source 0.3 [get_clocks s_axi_aclk]
