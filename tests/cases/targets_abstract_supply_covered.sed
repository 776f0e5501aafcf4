# Abstract with TopMetal1 closed over its supply pins
/^    LAYER TopMetal1 ;$/a\
     RECT  0 0 2340.96 1462.86 ;
