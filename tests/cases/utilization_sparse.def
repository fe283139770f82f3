VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sheave_ren ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_map.entry\[0\] SDFHx1_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_map.entry\[1\] SDFHx1_ASAP7_75t_SL + PLACED ( 2000 1350 ) FS ;
    - u_fold.sum INVx2_ASAP7_75t_R + PLACED ( 6000 1620 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 10000 12 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ( u_map.entry\[0\] CLK ) ( u_map.entry\[1\] CLK ) ;
END NETS
END DESIGN
