# Abstract with Metal5 left open above the second reserved track
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO batara_lct
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 2340.96 BY 1462.86 ;
  OBS
    LAYER Metal5 ;
     RECT  0.000 0.000 2340.960 0.920 ;
     RECT  0.000 1.600 2340.960 2.600 ;
  END
END batara_lct
END LIBRARY
