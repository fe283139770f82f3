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
COMPONENTS 41 ;
    - u_map.entry\[0\] SDFHx1_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_map.entry\[1\] SDFHx1_ASAP7_75t_SL + PLACED ( 3350 1080 ) N ;
    - u_map.entry\[2\] SDFHx1_ASAP7_75t_SL + PLACED ( 4700 1080 ) N ;
    - u_map.entry\[3\] SDFHx1_ASAP7_75t_SL + PLACED ( 6050 1080 ) N ;
    - u_map.entry\[4\] SDFHx1_ASAP7_75t_SL + PLACED ( 7400 1080 ) N ;
    - u_map.entry\[5\] SDFHx1_ASAP7_75t_SL + PLACED ( 8750 1080 ) N ;
    - u_map.entry\[6\] SDFHx1_ASAP7_75t_SL + PLACED ( 10100 1080 ) N ;
    - u_map.entry\[7\] SDFHx1_ASAP7_75t_SL + PLACED ( 11450 1080 ) N ;
    - u_map.entry\[8\] SDFHx1_ASAP7_75t_SL + PLACED ( 12800 1080 ) N ;
    - u_map.entry\[9\] SDFHx1_ASAP7_75t_SL + PLACED ( 14150 1080 ) N ;
    - u_map.entry\[10\] SDFHx1_ASAP7_75t_SL + PLACED ( 2000 1350 ) FS ;
    - u_map.entry\[11\] SDFHx1_ASAP7_75t_SL + PLACED ( 3350 1350 ) FS ;
    - u_map.entry\[12\] SDFHx1_ASAP7_75t_SL + PLACED ( 4700 1350 ) FS ;
    - u_map.entry\[13\] SDFHx1_ASAP7_75t_SL + PLACED ( 6050 1350 ) FS ;
    - u_map.entry\[14\] SDFHx1_ASAP7_75t_SL + PLACED ( 7400 1350 ) FS ;
    - u_map.entry\[15\] SDFHx1_ASAP7_75t_SL + PLACED ( 8750 1350 ) FS ;
    - u_map.entry\[16\] SDFHx1_ASAP7_75t_SL + PLACED ( 10100 1350 ) FS ;
    - u_map.entry\[17\] SDFHx1_ASAP7_75t_SL + PLACED ( 11450 1350 ) FS ;
    - u_map.entry\[18\] SDFHx1_ASAP7_75t_SL + PLACED ( 12800 1350 ) FS ;
    - u_map.entry\[19\] SDFHx1_ASAP7_75t_SL + PLACED ( 14150 1350 ) FS ;
    - u_map.entry\[20\] SDFHx1_ASAP7_75t_SL + PLACED ( 2000 1620 ) N ;
    - u_map.entry\[21\] SDFHx1_ASAP7_75t_SL + PLACED ( 3350 1620 ) N ;
    - u_map.entry\[22\] SDFHx1_ASAP7_75t_SL + PLACED ( 4700 1620 ) N ;
    - u_map.entry\[23\] SDFHx1_ASAP7_75t_SL + PLACED ( 6050 1620 ) N ;
    - u_map.entry\[24\] SDFHx1_ASAP7_75t_SL + PLACED ( 7400 1620 ) N ;
    - u_map.entry\[25\] SDFHx1_ASAP7_75t_SL + PLACED ( 8750 1620 ) N ;
    - u_map.entry\[26\] SDFHx1_ASAP7_75t_SL + PLACED ( 10100 1620 ) N ;
    - u_map.entry\[27\] SDFHx1_ASAP7_75t_SL + PLACED ( 11450 1620 ) N ;
    - u_map.entry\[28\] SDFHx1_ASAP7_75t_SL + PLACED ( 12800 1620 ) N ;
    - u_map.entry\[29\] SDFHx1_ASAP7_75t_SL + PLACED ( 14150 1620 ) N ;
    - u_map.entry\[30\] SDFHx1_ASAP7_75t_SL + PLACED ( 2000 1890 ) FS ;
    - u_map.entry\[31\] SDFHx1_ASAP7_75t_SL + PLACED ( 3350 1890 ) FS ;
    - u_map.entry\[32\] SDFHx1_ASAP7_75t_SL + PLACED ( 4700 1890 ) FS ;
    - u_map.entry\[33\] SDFHx1_ASAP7_75t_SL + PLACED ( 6050 1890 ) FS ;
    - u_map.entry\[34\] SDFHx1_ASAP7_75t_SL + PLACED ( 7400 1890 ) FS ;
    - u_map.entry\[35\] SDFHx1_ASAP7_75t_SL + PLACED ( 8750 1890 ) FS ;
    - u_map.entry\[36\] SDFHx1_ASAP7_75t_SL + PLACED ( 10100 1890 ) FS ;
    - u_map.entry\[37\] SDFHx1_ASAP7_75t_SL + PLACED ( 11450 1890 ) FS ;
    - u_map.entry\[38\] SDFHx1_ASAP7_75t_SL + PLACED ( 12800 1890 ) FS ;
    - u_map.entry\[39\] SDFHx1_ASAP7_75t_SL + PLACED ( 14150 1890 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
END COMPONENTS
END DESIGN
