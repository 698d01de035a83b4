# Hand-written abstract for the pin-shape fold, with a grown (bloated) edge:
# one obstruction rectangle spans both pins, which the fold must refuse.
VERSION 5.8 ;
MACRO edge_pins
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 10 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.0 0.084 2.024 ;
    END
  END a
  PIN b
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.0 0.084 3.024 ;
    END
  END b
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M1 ;
        RECT  0 9.0 0.018 9.018 ;
      LAYER M6 ;
        RECT  0 5.0 10 5.1 ;
    END
  END VDD
  OBS
    LAYER M4 ;
     RECT  0 2.0 0.084 2.024 ;
     RECT  0.084 2.0 0.5 2.024 ;
     RECT  0 3.0 0.084 3.024 ;
     RECT  0.03 2.0 0.06 3.024 ;
     RECT  1 1 9 9 ;
    LAYER M6 ;
     RECT  0 5.0 0.5 5.1 ;
  END
END edge_pins
END LIBRARY
