# The utilization check's wrong case after placement: the same core, with one
# repair buffer more.
VERSION 5.8 ;
DESIGN tile_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 102168 102060 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1852 BY 370 STEP 54 270 ;
COMPONENTS 5 ;
    - u_sram fakeram_256x128 + FIXED ( 10000 10000 ) N ;
    - engine_inv INVx1_ASAP7_75t_L + PLACED ( 40000 1080 ) N ;
    - engine_flop SDFHx1_ASAP7_75t_L + PLACED ( 41080 1080 ) N ;
    - engine_buffer BUFx2_ASAP7_75t_L + PLACED ( 45000 1080 ) N ;
    - engine_tap TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
END COMPONENTS
END DESIGN
