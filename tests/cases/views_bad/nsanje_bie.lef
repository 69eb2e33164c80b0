# ============================================================================
# nsanje_bie.lef    Abstract without a[1], y inland, M9 obstructed
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO nsanje_bie
  CLASS BLOCK ;
  SIZE 10 BY 15 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.9 0 4.95 0.07 ;
    END
  END clk
  PIN a[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 5 0.084 5.024 ;
    END
  END a[0]
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.916 5 9 5.024 ;
    END
  END y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 2 0 3.6 15 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 7 0 8.6 15 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 10 15 ;
    LAYER M2 ;
      RECT 0 0 10 15 ;
    LAYER M3 ;
      RECT 0 0 10 15 ;
    LAYER M4 ;
      RECT 0 0 10 15 ;
    LAYER M5 ;
      RECT 0 0 10 15 ;
    LAYER M6 ;
      RECT 0 0 10 15 ;
    LAYER M7 ;
      RECT 0 0 10 15 ;
    LAYER M9 ;
      RECT 0 0 10 15 ;
  END
END nsanje_bie

END LIBRARY
