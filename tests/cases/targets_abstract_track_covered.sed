# Abstract with a 10 um Metal5 obstruction across the reserved tracks in mid-block
/^    LAYER Metal5 ;$/a\
     RECT  1000.000 600.000 1010.000 610.000 ;
