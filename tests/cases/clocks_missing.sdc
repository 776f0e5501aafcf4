# Constraints without clocks
set_load 0.010 [all_outputs]
