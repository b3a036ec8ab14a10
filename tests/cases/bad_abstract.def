VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN thirlmere_lag ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4032 3000 ) ;
TRACKS X 16 DO 63 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 46 STEP 64 LAYER M7 ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
