# Engine of the SLVT check's wrong case: two of its four cells are SLVT.
VERSION 5.8 ;
DESIGN tile_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 156762 182250 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - engine_inv INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - engine_nand NAND2x1_ASAP7_75t_SL + PLACED ( 1620 1080 ) N ;
    - engine_buf BUFx2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - engine_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - engine_tap TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
END COMPONENTS
END DESIGN
