# Abstract with Metal5 closed over the whole block, reserved tracks included
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO batara_lct
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 2340.96 BY 1462.86 ;
  OBS
    LAYER Metal5 ;
     RECT  0 0 2340.96 1462.86 ;
  END
END batara_lct
END LIBRARY
