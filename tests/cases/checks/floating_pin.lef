VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO pin_case
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
  PIN edge_pin
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  10.0 49.2 10.2 50 ;
    END
  END edge_pin
  PIN inner_pin
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  40.0 20.0 40.2 20.8 ;
    END
  END inner_pin
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  0 10 100 14 ;
    END
  END VDD
END pin_case
END LIBRARY
