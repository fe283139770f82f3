VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sheave_ren ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 102160 130000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 18900 FS DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_checkpoint.g_snapshot\[0\].u_snapshot.u_ram fakeram_32x46 + FIXED ( 20000 1080 ) N ;
    - u_checkpoint.g_snapshot\[1\].u_snapshot.u_ram fakeram_32x46 + FIXED ( 70000 20000 ) FN + HALO 2000 2000 2000 2000 ;
    - u_map.entry\[0\] DFFHQNx1_ASAP7_75t_SL + PLACED ( 19000 1080 ) N ;
    - u_fold.sum SDFHx1_ASAP7_75t_SL + PLACED ( 40000 1350 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 51000 129988 ) S ;
    - dec_uop[0] + NET dec_uop[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 102148 60000 ) W ;
    - dsp_uop[0] + NET dsp_uop[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M8 ( -20 -20 ) ( 20 20 ) + PLACED ( 102140 60000 ) W ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( u_map.entry\[0\] CLK ) ( u_fold.sum CLK ) ;
    - dec_uop[0] ( PIN dec_uop[0] ) ( u_map.entry\[0\] D ) ;
    - dsp_uop[0] ( PIN dsp_uop[0] ) ( u_map.entry\[0\] QN ) ;
END NETS
END DESIGN
