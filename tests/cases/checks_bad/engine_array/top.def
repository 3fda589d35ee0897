# Wrong top floorplan for the engine array check: the east engine column sits
# 12 um from the west one, and the south-east engine keeps R0 with its ports
# facing west.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 669816 479790 ) ;
COMPONENTS 4 ;
    - u_engine_nw tile_engine + FIXED ( 179226 244620 ) N ;
    - u_engine_ne tile_engine + FIXED ( 347988 244620 ) FN ;
    - u_engine_sw tile_engine + FIXED ( 179226 52380 ) FS ;
    - u_engine_se tile_engine + FIXED ( 347988 52380 ) N ;
END COMPONENTS
END DESIGN
