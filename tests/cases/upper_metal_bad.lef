VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO upper_metal_bad
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 10 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 1 1 2 2 ;
    END
  END a
  OBS
    LAYER M8 ;
      RECT 0 0 10 10 ;
  END
END upper_metal_bad
END LIBRARY
