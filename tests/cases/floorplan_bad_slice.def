VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mle_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 83808 103680 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1512 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1512 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 1512 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 1512 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_bank0 fakeram7_256x32 + FIXED ( 1836 60480 ) N ;
    - u_bank1 fakeram7_256x32 + FIXED ( 11736 60480 ) N ;
    - u_bank2 fakeram7_256x32 + FIXED ( 21636 60480 ) N ;
    - u_bank3 fakeram7_256x32 + FIXED ( 31536 60480 ) N ;
    - u_bank4 fakeram7_256x32 + FIXED ( 41436 60480 ) N ;
    - u_bank5 fakeram7_256x32 + FIXED ( 51336 60480 ) N ;
    - u_bank6 fakeram7_256x32 + FIXED ( 61236 60480 ) N ;
    - u_bank7 fakeram7_256x32 + FIXED ( 71136 60480 ) N ;
END COMPONENTS
PINS 1 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -70 ) ( 12 70 ) + PLACED ( 40000 103610 ) N ;
END PINS
NETS 1 ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
