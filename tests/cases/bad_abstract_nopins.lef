VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO thirlmere_lag
  FOREIGN thirlmere_lag 0 0 ;
  CLASS BLOCK ;
  SIZE 4.032 BY 3 ;
  OBS
    LAYER M1 ;
     RECT  0 0 4.032 3 ;
  END
END thirlmere_lag

END LIBRARY
