VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sheave_ren ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 3780 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 6480 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 9180 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 11880 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 14580 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 17280 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 19980 FS DO 700 BY 1 STEP 54 0 ;
COMPONENTS 49 ;
    - clock_driver INVxp33_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_map.entry\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_map.entry\[1\] DFFHQNx1_ASAP7_75t_R + PLACED ( 6500 1080 ) N ;
    - u_map.entry\[2\] DFFHQNx1_ASAP7_75t_R + PLACED ( 11000 1080 ) N ;
    - u_map.entry\[3\] DFFHQNx1_ASAP7_75t_R + PLACED ( 15500 1080 ) N ;
    - u_map.entry\[4\] DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 1080 ) N ;
    - u_map.entry\[5\] DFFHQNx1_ASAP7_75t_R + PLACED ( 24500 1080 ) N ;
    - u_map.entry\[6\] DFFHQNx1_ASAP7_75t_R + PLACED ( 29000 1080 ) N ;
    - u_map.entry\[7\] DFFHQNx1_ASAP7_75t_R + PLACED ( 33500 1080 ) N ;
    - u_map.entry\[8\] DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 6480 ) N ;
    - u_map.entry\[9\] DFFHQNx1_ASAP7_75t_R + PLACED ( 6500 6480 ) N ;
    - u_map.entry\[10\] DFFHQNx1_ASAP7_75t_R + PLACED ( 11000 6480 ) N ;
    - u_map.entry\[11\] DFFHQNx1_ASAP7_75t_R + PLACED ( 15500 6480 ) N ;
    - u_map.entry\[12\] DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 6480 ) N ;
    - u_map.entry\[13\] DFFHQNx1_ASAP7_75t_R + PLACED ( 24500 6480 ) N ;
    - u_map.entry\[14\] DFFHQNx1_ASAP7_75t_R + PLACED ( 29000 6480 ) N ;
    - u_map.entry\[15\] DFFHQNx1_ASAP7_75t_R + PLACED ( 33500 6480 ) N ;
    - u_map.entry\[16\] DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 11880 ) N ;
    - u_map.entry\[17\] DFFHQNx1_ASAP7_75t_R + PLACED ( 6500 11880 ) N ;
    - u_map.entry\[18\] DFFHQNx1_ASAP7_75t_R + PLACED ( 11000 11880 ) N ;
    - u_map.entry\[19\] DFFHQNx1_ASAP7_75t_R + PLACED ( 15500 11880 ) N ;
    - u_map.entry\[20\] DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 11880 ) N ;
    - u_map.entry\[21\] DFFHQNx1_ASAP7_75t_R + PLACED ( 24500 11880 ) N ;
    - u_map.entry\[22\] DFFHQNx1_ASAP7_75t_R + PLACED ( 29000 11880 ) N ;
    - u_map.entry\[23\] DFFHQNx1_ASAP7_75t_R + PLACED ( 33500 11880 ) N ;
    - u_map.entry\[24\] DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 17280 ) N ;
    - u_map.entry\[25\] DFFHQNx1_ASAP7_75t_R + PLACED ( 6500 17280 ) N ;
    - u_map.entry\[26\] DFFHQNx1_ASAP7_75t_R + PLACED ( 11000 17280 ) N ;
    - u_map.entry\[27\] DFFHQNx1_ASAP7_75t_R + PLACED ( 15500 17280 ) N ;
    - u_map.entry\[28\] DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 17280 ) N ;
    - u_map.entry\[29\] DFFHQNx1_ASAP7_75t_R + PLACED ( 24500 17280 ) N ;
    - u_map.entry\[30\] DFFHQNx1_ASAP7_75t_R + PLACED ( 29000 17280 ) N ;
    - u_map.entry\[31\] DFFHQNx1_ASAP7_75t_R + PLACED ( 33500 17280 ) N ;
    - u_map.entry\[32\] DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 22680 ) N ;
    - u_map.entry\[33\] DFFHQNx1_ASAP7_75t_R + PLACED ( 6500 22680 ) N ;
    - u_map.entry\[34\] DFFHQNx1_ASAP7_75t_R + PLACED ( 11000 22680 ) N ;
    - u_map.entry\[35\] DFFHQNx1_ASAP7_75t_R + PLACED ( 15500 22680 ) N ;
    - u_map.entry\[36\] DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 22680 ) N ;
    - u_map.entry\[37\] DFFHQNx1_ASAP7_75t_R + PLACED ( 24500 22680 ) N ;
    - u_map.entry\[38\] DFFHQNx1_ASAP7_75t_R + PLACED ( 29000 22680 ) N ;
    - u_map.entry\[39\] DFFHQNx1_ASAP7_75t_R + PLACED ( 33500 22680 ) N ;
    - u_map.entry\[40\] DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 28080 ) N ;
    - u_map.entry\[41\] DFFHQNx1_ASAP7_75t_R + PLACED ( 6500 28080 ) N ;
    - u_map.entry\[42\] DFFHQNx1_ASAP7_75t_R + PLACED ( 11000 28080 ) N ;
    - u_map.entry\[43\] DFFHQNx1_ASAP7_75t_R + PLACED ( 15500 28080 ) N ;
    - u_map.entry\[44\] DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 28080 ) N ;
    - u_map.entry\[45\] DFFHQNx1_ASAP7_75t_R + PLACED ( 24500 28080 ) N ;
    - u_map.entry\[46\] DFFHQNx1_ASAP7_75t_R + PLACED ( 29000 28080 ) N ;
    - u_map.entry\[47\] DFFHQNx1_ASAP7_75t_R + PLACED ( 33500 28080 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 1000 12 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( clock_driver A ) ;
    - gated_clk ( clock_driver Y ) ( u_map.entry\[0\] CLK ) ( u_map.entry\[1\] CLK ) ( u_map.entry\[2\] CLK ) ( u_map.entry\[3\] CLK ) ( u_map.entry\[4\] CLK ) ( u_map.entry\[5\] CLK ) ( u_map.entry\[6\] CLK ) ( u_map.entry\[7\] CLK ) ( u_map.entry\[8\] CLK ) ( u_map.entry\[9\] CLK ) ( u_map.entry\[10\] CLK ) ( u_map.entry\[11\] CLK ) ( u_map.entry\[12\] CLK ) ( u_map.entry\[13\] CLK ) ( u_map.entry\[14\] CLK ) ( u_map.entry\[15\] CLK ) ( u_map.entry\[16\] CLK ) ( u_map.entry\[17\] CLK ) ( u_map.entry\[18\] CLK ) ( u_map.entry\[19\] CLK ) ( u_map.entry\[20\] CLK ) ( u_map.entry\[21\] CLK ) ( u_map.entry\[22\] CLK ) ( u_map.entry\[23\] CLK ) ( u_map.entry\[24\] CLK ) ( u_map.entry\[25\] CLK ) ( u_map.entry\[26\] CLK ) ( u_map.entry\[27\] CLK ) ( u_map.entry\[28\] CLK ) ( u_map.entry\[29\] CLK ) ( u_map.entry\[30\] CLK ) ( u_map.entry\[31\] CLK ) ( u_map.entry\[32\] CLK ) ( u_map.entry\[33\] CLK ) ( u_map.entry\[34\] CLK ) ( u_map.entry\[35\] CLK ) ( u_map.entry\[36\] CLK ) ( u_map.entry\[37\] CLK ) ( u_map.entry\[38\] CLK ) ( u_map.entry\[39\] CLK ) ( u_map.entry\[40\] CLK ) ( u_map.entry\[41\] CLK ) ( u_map.entry\[42\] CLK ) ( u_map.entry\[43\] CLK ) ( u_map.entry\[44\] CLK ) ( u_map.entry\[45\] CLK ) ( u_map.entry\[46\] CLK ) ( u_map.entry\[47\] CLK ) ;
END NETS
END DESIGN
