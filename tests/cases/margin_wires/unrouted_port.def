VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN margin_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NETS 4 ;
    - a[0] ( PIN a[0] ) ( u1 A ) + USE SIGNAL
      + ROUTED M5 ( 5004 9900 ) ( * 9012 )
      NEW M4 ( 5004 9012 ) VIA45
      NEW M4 ( 5004 9012 ) RECT ( -12 -12 30 12 ) ;
    - clk ( PIN clk ) ( u2 CLK ) + USE CLOCK + NONDEFAULTRULE wide
      + ROUTED M4 TAPER ( 100 5004 ) ( 900 * )
      NEW M4 ( 900 5004 ) ( 1500 * 24 ) ;
    - unused ( PIN unused ) ( u3 A ) + USE SIGNAL ;
    - n1 ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1005 ) ( 2000 * ) ;
END NETS
END DESIGN
