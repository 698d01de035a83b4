# Hand-written abstract of a top level: a signal pin on the west and one on
# the north edge, the supply pins with a rail sliver, an M8 edge sliver and a
# short M9 shape, and obstructions as the abstract writer gives them.
VERSION 5.8 ;
MACRO top_edge
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 10 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.0 0.084 2.024 ;
    END
  END a
  PIN n
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.0 9.916 5.024 10 ;
    END
  END n
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  3.0 9.0 3.4 10.009 ;
      LAYER M8 ;
        RECT  0 4.0 0.04 4.4 ;
      LAYER M1 ;
        RECT  0 8.991 0.5 9.009 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  7.0 9.0 7.4 10.009 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  2 2 3 3 ;
     RECT  0 0.991 20 1.009 ;
    LAYER M4 ;
     RECT  0.084 2.0 0.5 2.024 ;
     RECT  1 1 19 9 ;
    LAYER M5 ;
     RECT  1 1 19 9 ;
    LAYER M8 ;
     RECT  0 6.0 1 6.4 ;
     RECT  1 1 19 9 ;
    LAYER M9 ;
     RECT  1 1 19 9 ;
  END
END top_edge
END LIBRARY
