VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN overfull_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 80 BY 1 STEP 54 0 ;
COMPONENTS 25 ;
    - store_0_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - store_0_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - store_0_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - store_0_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - store_1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - store_1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
    - store_1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 270 ) FS ;
    - store_1_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 270 ) FS ;
    - store_2_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - store_2_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - store_2_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - store_2_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 540 ) N ;
    - store_3_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 810 ) FS ;
    - store_3_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 810 ) FS ;
    - store_3_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 810 ) FS ;
    - store_3_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 810 ) FS ;
    - store_4_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - store_4_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - store_4_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - store_4_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - store_5_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 1350 ) FS ;
    - store_5_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - store_5_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
    - store_5_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1350 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 1620 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
