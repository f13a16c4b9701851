# A macro with an outline and a pin but no shapes
VERSION 5.7 ;
BUSBITCHARS "[]" ;
MACRO fakeram_256x128
  FOREIGN fakeram_256x128 0 0 ;
  SIZE 16.720 BY 84.000 ;
  CLASS BLOCK ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END clk
END fakeram_256x128
END LIBRARY
