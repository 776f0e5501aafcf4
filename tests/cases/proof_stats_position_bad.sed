# rtl/stats_counter.sv: position 9 also selected for every VC counter, which takes a used accumulator
s/: 32'(addr\[3:0\]) == n;/: (n == 9 || 32'(addr[3:0]) == n);/
