# Wrong case for the SLVT check: the top's own cells hold no SLVT, but each of
# its four engines is half SLVT, so the engine and the block as a whole fail.
VERSION 5.8 ;
DESIGN fec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 669816 479790 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_engine_nw tile_engine + FIXED ( 179226 244620 ) N ;
    - u_engine_ne tile_engine + FIXED ( 345978 244620 ) FN ;
    - u_engine_sw tile_engine + FIXED ( 179226 52380 ) FS ;
    - u_engine_se tile_engine + FIXED ( 345978 52380 ) S ;
    - top_inv INVx1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - top_nand NAND2x1_ASAP7_75t_R + PLACED ( 2700 2160 ) N ;
    - top_buf BUFx2_ASAP7_75t_L + PLACED ( 3240 2160 ) N ;
    - top_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 2160 ) N ;
    - top_tap TAPCELL_ASAP7_75t_L + FIXED ( 2160 2160 ) N ;
END COMPONENTS
END DESIGN
