VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sawatch_pnc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 9720 4860 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - flop0 SDFHx1_ASAP7_75t_R ;
    - flop1 SDFHx1_ASAP7_75t_R ;
    - inverter0 INVx1_ASAP7_75t_R ;
    - inverter1 INVx1_ASAP7_75t_R ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2430 ) FS ;
END COMPONENTS
END DESIGN
