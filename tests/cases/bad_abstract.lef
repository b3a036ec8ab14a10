VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO thirlmere_lag
  FOREIGN thirlmere_lag 0 0 ;
  CLASS BLOCK ;
  SIZE 4.032 BY 2.88 ;
  PROPERTY hand_edited 1 ;
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.104 0 1.128 0.084 ;
    END
  END in_valid
  PIN in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M8 ;
        RECT  0 1.2 0.084 1.224 ;
    END
  END in_data[0]
  PIN in_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1.44 0.084 1.464 ;
    END
  END in_ready
  PIN deq_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  3.948 1.44 4.032 1.464 ;
    END
  END deq_valid
  PIN deq_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  2.0 1.5 2.084 1.524 ;
    END
  END deq_data[0]
  PIN reg_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  0.768 2.796 0.8 2.88 ;
    END
  END reg_req
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.4 0 2.424 0.084 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  0.08 0.1 0.144 2.78 ;
      LAYER M8 ;
        RECT  0.1 1.0 3.9 1.14 ;
      LAYER M4 ;
        RECT  0.1 2.0 3.9 2.024 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT  0.1 2.2 3.9 2.34 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 4.032 2.88 ;
    LAYER M2 ;
     RECT  0 0 4.032 2.88 ;
    LAYER M4 ;
     RECT  0 0 4.032 2.88 ;
    LAYER M5 ;
     RECT  0 0 4.032 2.0 ;
    LAYER M6 ;
     RECT  0 0 2.0 2.88 ;
    LAYER M7 ;
     RECT  0.064 0 0.160 2.88 ;
     RECT  0.256 0 0.352 2.88 ;
     RECT  0.448 0 0.544 2.88 ;
     RECT  0.640 0 0.800 2.88 ;
     RECT  0.832 0 0.928 2.88 ;
     RECT  1.024 0 1.120 2.88 ;
     RECT  1.216 0 1.312 2.88 ;
     RECT  1.408 0 1.504 2.88 ;
     RECT  1.600 0 1.696 2.88 ;
     RECT  1.792 0 1.888 2.88 ;
     RECT  1.984 0 2.080 2.88 ;
     RECT  2.176 0 2.272 2.88 ;
     RECT  2.368 0 2.464 2.88 ;
     RECT  2.560 0 2.656 2.88 ;
     RECT  2.944 0 3.040 2.88 ;
     RECT  3.136 0 3.232 2.88 ;
     RECT  3.328 0 3.424 2.88 ;
     RECT  3.520 0 3.616 2.88 ;
     RECT  3.712 0 3.808 2.88 ;
     RECT  3.904 0 4.032 2.88 ;
  END
END thirlmere_lag

END LIBRARY
