# Hand-written abstract for the pin-shape fold: two pins on the west edge,
# the stub behind each pin as obstruction, and the closed interior.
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
  OBS
    LAYER M4 ;
     RECT  0 2.0 0.084 2.024 ;
     RECT  0.084 2.0 0.5 2.024 ;
     RECT  0 3.0 0.084 3.024 ;
     RECT  0.2 4.0 0.3 4.2 ;
     RECT  1 1 9 9 ;
  END
END edge_pins
END LIBRARY
