VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sawatch_pnc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;
ROW ROW_1 asap7sc7p5t 2160 2160 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2430 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 117570 N DO 2000 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_symbuf.g_bank\[0\].u_sram.u_ram fakeram_256x128 + FIXED ( 20000 2160 ) E ;
    - u_symbuf.g_bank\[1\].u_sram.u_ram fakeram_256x128 + FIXED ( 40000 30000 ) N ;
    - u_tapgen.u_table.u_ram fakeram_256x128 + FIXED ( 5000 2160 ) N ;
    - u_in.count\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3000 2430 ) FS ;
    - u_ahb.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3200 2160 ) N ;
    - u_cdc.u_sync_fabric.stage\[0\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 3400 2160 ) N ;
END COMPONENTS
PINS 4 ;
    - s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 60000 120000 ) N ;
    - s_axis_tdata[1] + NET s_axis_tdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 5000 ) N ;
    - m_axis_tdata[0] + NET m_axis_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M6 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 9000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 120000 60000 ) N ;
END PINS
END DESIGN
