# Engine abstract for the array check's wrong case: the real outline, and a
# few signal pins on the west edge like the engine's port edge.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tile_engine
  CLASS BLOCK ;
  SIZE 156.762 BY 182.25 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 86.016 0.084 86.04 ;
    END
  END clk
  PIN tile_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 120.0 0.084 120.024 ;
    END
  END tile_start
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 60.0 0.084 60.024 ;
    END
  END out_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 150.0 0 151.0 182.25 ;
    END
  END VDD
END tile_engine

END LIBRARY
