# A macro whose only pin is on the Pad layer, which the GDS layer map does not hold
VERSION 5.7 ;
BUSBITCHARS "[]" ;
MACRO fakeram_256x64
  FOREIGN fakeram_256x64 0 0 ;
  SIZE 16.720 BY 42.000 ;
  CLASS BLOCK ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Pad ;
      RECT 0.000 20.000 0.024 20.024 ;
    END
  END clk
END fakeram_256x64
END LIBRARY
