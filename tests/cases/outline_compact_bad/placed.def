VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sawatch_pnc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 238896 149310 ) ;
ROW ROW_1 asap7sc7p5t 2160 2160 N DO 4344 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_ahb.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3200 2160 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 120000 149310 ) N ;
END PINS
END DESIGN
