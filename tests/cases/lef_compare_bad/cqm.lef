# Abstract with faults for scripts/lef_compare.py: br_req_valid moved east of ci_valid, the second VDD strap narrowed, and a met5 VDD shape in the south band; the VDD patch at x 100.44 lies over a macro and must pass
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO cqm
  FOREIGN cqm 0 0 ;
  CLASS BLOCK ;
  SIZE 2733.32 BY 1822.4 ;
  PIN bw_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  751.34 0 751.48 1 ;
    END
  END bw_valid
  PIN br_req_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1600.34 0 1600.48 1 ;
    END
  END br_req_valid
  PIN ci_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1500.34 0 1500.48 1 ;
    END
  END ci_valid
  PIN sch_res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2732.32 1100.1 2733.32 1100.4 ;
    END
  END sch_res_valid
  PIN hclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1600.34 1821.4 1600.48 1822.4 ;
    END
  END hclk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  16.1 1804.48 2717.22 1807.68 ;
        RECT  16.1 1750.08 2717.22 1752.88 ;
        RECT  100.44 1690.0 102.18 1706.0 ;
        RECT  1000.0 100.0 1010.0 110.0 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT  16.1 1777.28 2717.22 1780.48 ;
        RECT  16.1 1722.88 2717.22 1726.08 ;
    END
  END VSS
  OBS
    LAYER met5 ;
     RECT  0 0 2733.32 1822.4 ;
  END
END cqm

END LIBRARY
