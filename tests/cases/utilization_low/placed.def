VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) FS ;
    - tap_2 TAPCELL_ASAP7_75t_R + FIXED ( 0 540 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_R + FIXED ( 0 810 ) FS ;
    - state_q DFFHQNx1_ASAP7_75t_R + PLACED ( 216 0 ) N ;
    - invert_0 INVx1_ASAP7_75t_R + PLACED ( 216 270 ) FS ;
    - invert_1 INVx1_ASAP7_75t_R + PLACED ( 432 270 ) FS ;
    - split_1 BUFx2_ASAP7_75t_R + PLACED ( 216 540 ) N ;
END COMPONENTS
END DESIGN
