VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN thirlmere_lag ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 700 BY 1 STEP 54 0 ;
TRACKS X 16 DO 625 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 625 STEP 64 LAYER M7 ;
COMPONENTS 2 ;
- u_link fakeregfile_64x64 + FIXED ( 4000 4000 ) E ;
- u_buffer BUFx2_ASAP7_75t_R + PLACED ( 3000 3000 ) N ;
END COMPONENTS
PINS 2 ;
- in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -12 ) ( 12 12 )
    + PLACED ( 39988 20000 ) N ;
- reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -16 ) ( 16 16 )
    + PLACED ( 2128 39984 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD )
  + ROUTED M7 32 + SHAPE STRIPE ( 1936 0 ) ( 1936 40000 )
  + USE POWER ;
END SPECIALNETS
NETS 2 ;
- in_valid ( PIN in_valid ) ( u_buffer A )
  + ROUTED M7 ( 2320 1500 ) ( * 20000 )
    NEW M8 ( 2320 20000 ) ( 30000 * ) ;
- reg_req ( PIN reg_req ) ;
END NETS
END DESIGN
