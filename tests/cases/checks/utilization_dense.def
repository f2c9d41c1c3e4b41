VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fde ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 5400 1080 ) ;

ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 100 BY 1 STEP 54 0 ;

COMPONENTS 15 ;
    - state_0_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - state_1_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - state_2_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - state_3_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - state_4_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
    - state_5_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - state_6_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
    - state_7_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 270 ) FS ;
    - state_8_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 270 ) FS ;
    - state_9_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 270 ) FS ;
    - state_10_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - state_11_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - state_12_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - state_13_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 540 ) N ;
    - state_14_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 540 ) N ;
END COMPONENTS

END DESIGN
