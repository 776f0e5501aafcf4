# rtl/rx_parser.sv: a checker's end word taken one stage early
s/vc_close\[v\] <= close_stage\[2\].valid/vc_close[v] <= close_stage[1].valid/
