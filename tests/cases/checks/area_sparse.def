VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3240 1620 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - state_reg[0] DFFHQNx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - next_inv INVx1_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
    - out_inv INVx1_ASAP7_75t_R + PLACED ( 702 810 ) FS ;
END COMPONENTS
END DESIGN
