# First scan flip-flop's scan input tied low, which breaks its chain
0,/\.SCD([^)]*)/s//.SCD(1'b0)/
