# Abstract with an obstruction on TopMetal2
/^  OBS$/a\
    LAYER TopMetal2 ;\
     RECT  0 0 10 10 ;
