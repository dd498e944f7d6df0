VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO tiny_ram
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 20 ;
  PIN vssd1
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met4 ;
        RECT 1.0 1.0 2.74 19.0 ;
      LAYER met4 ;
        RECT 17.0 1.0 18.74 19.0 ;
    END
  END vssd1
END tiny_ram
END LIBRARY
