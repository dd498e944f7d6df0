VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO cqm
  FOREIGN cqm 0 0 ;
  CLASS BLOCK ;
  SIZE 2700 BY 1800 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1300.00 1799.00 1300.14 1800.00 ;
    END
  END clk
  PIN hclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1400.00 1799.00 1400.14 1800.00 ;
    END
  END hclk
  PIN bw_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  100.00 0.00 100.14 1.00 ;
    END
  END bw_valid
  PIN co_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
  END co_ready
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  0.00 100.00 2700.00 101.60 ;
    END
  END VDD
  OBS
    LAYER met1 ;
     RECT  0 0 2700 1800 ;
  END
END cqm

END LIBRARY
