VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO sawatch_pnc
  FOREIGN sawatch_pnc 0 0 ;
  CLASS BLOCK ;
  SIZE 238.896 BY 149.31 ;
  PIN ahb_haddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  218.88 149.226 218.904 149.31 ;
    END
  END ahb_haddr[0]
  PIN s_axis_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 104.352 0.084 104.376 ;
    END
  END s_axis_tdata[0]
  PIN s_axis_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 104.544 0.084 104.568 ;
    END
  END s_axis_tdata[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  235.56 2.151 237.16 147.159 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  229.56 2.151 231.16 147.159 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  2.160 2.160 236.736 147.150 ;
    LAYER M2 ;
     RECT  2.160 2.160 236.736 147.150 ;
    LAYER M3 ;
     RECT  2.160 2.160 236.736 147.150 ;
    LAYER M4 ;
     RECT  2.160 2.160 236.736 147.150 ;
    LAYER M5 ;
     RECT  2.160 2.160 236.736 147.150 ;
    LAYER M6 ;
     RECT  2.160 2.160 236.736 147.150 ;
    LAYER M7 ;
     RECT  2.160 2.160 236.736 147.150 ;
    LAYER M4 ;
     RECT  0.037 103.344 0.085 103.368 ;
     RECT  0.085 103.344 0.101 112.536 ;
     RECT  0.101 103.344 1.093 112.344 ;
    LAYER M8 ;
     RECT  2.160 10.000 236.736 11.600 ;
    LAYER M9 ;
     RECT  223.56 2.151 225.16 147.159 ;
  END
END sawatch_pnc

END LIBRARY
