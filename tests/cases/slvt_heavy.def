VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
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
COMPONENTS 8 ;
    - fast_0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - fast_1 INVx1_ASAP7_75t_SL + PLACED ( 162 0 ) N ;
    - fast_2 INVx1_ASAP7_75t_SL + PLACED ( 324 0 ) N ;
    - fast_3 INVx1_ASAP7_75t_SL + PLACED ( 486 0 ) N ;
    - slow_0 INVx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - slow_1 INVx1_ASAP7_75t_R + PLACED ( 162 270 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 540 540 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
