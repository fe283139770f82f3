VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sheave_ren ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_map.entry\[0\] SDFHx1_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_map.entry\[1\] SDFHx1_ASAP7_75t_SL + PLACED ( 2000 1350 ) FS ;
    - u_fold.add\[0\] XOR2xp5_ASAP7_75t_SL + PLACED ( 6000 1080 ) N ;
    - u_fold.add\[1\] NAND2xp5_ASAP7_75t_L + PLACED ( 8000 1080 ) N ;
    - u_fold.add\[2\] INVx2_ASAP7_75t_R + PLACED ( 9000 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - FILL_0 FILLER_ASAP7_75t_R + PLACED ( 12000 1080 ) N ;
    - DECAP_0 DECAPx2_ASAP7_75t_R + PLACED ( 13000 1080 ) N ;
END COMPONENTS
END DESIGN
