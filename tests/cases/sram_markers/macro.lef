VERSION 5.8 ;
MACRO ram
  CLASS BLOCK ;
  SIZE 2.000 BY 2.000 ;
  PIN d
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 0.500 0.024 0.524 ;
    END
  END d
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
      RECT 0.048 0.500 1.900 0.596 ;
    END
  END VDD
END ram
END LIBRARY
