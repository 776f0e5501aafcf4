# rtl/stats_counter.sv: mutant 0 of the sign-off draw, position 9 also selected for the global counters
s/onehot\[n\] = addr\[7\] ? 32'(addr\[0\]) == n :/onehot[n] = addr[7] ? (n == 9 || 32'(addr[0]) == n) :/
