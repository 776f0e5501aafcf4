# Abstract with Metal4 closed over its pins
/^    LAYER Metal4 ;$/a\
     RECT  0 0 2340.96 1462.86 ;
