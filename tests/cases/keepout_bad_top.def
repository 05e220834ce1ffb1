VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chiffonier_mle ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 70000 ) ;
VIAS 1 ;
    - via7_8_test + VIARULE M8_M7widePWR1p152 + CUTSIZE 288 32 + LAYERS M7 V7 M8 + CUTSPACING 34 82 + ROWCOL 1 1 ;
END VIAS
COMPONENTS 6 ;
    - u_slice0 mle_slice + FIXED ( 5000 35000 ) N ;
    - u_slice1 mle_slice + FIXED ( 40000 35000 ) N ;
    - u_slice2 mle_slice + FIXED ( 5000 5000 ) FS ;
    - u_slice3 mle_slice + FIXED ( 40000 5000 ) FS ;
    - u_stray BUFx2_ASAP7_75t_R + PLACED ( 80000 60000 ) N ;
    - u_driver BUFx2_ASAP7_75t_R + PLACED ( 66000 20000 ) N ;
END COMPONENTS
PINS 1 ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 100000 30000 ) N ;
END PINS
BLOCKAGES 2 ;
    - PLACEMENT RECT ( 70000 49000 ) ( 100000 70000 ) ;
    - LAYER M3 RECT ( 70000 49000 ) ( 100000 70000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 2000 + SHAPE STRIPE ( 0 60000 ) ( 100000 60000 )
      NEW M9 2000 + SHAPE STRIPE ( 85000 0 ) ( 85000 70000 )
      NEW M8 0 + SHAPE STRIPE ( 85000 60000 ) VIA89 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 1000 + SHAPE STRIPE ( 60000 52000 ) ( 95000 52000 )
      NEW M7 0 + SHAPE STRIPE ( 90000 52000 ) via7_8_test ;
END SPECIALNETS
NETS 2 ;
    - clean_net ( u_driver A ) ( u_slice3 core_clk )
      + ROUTED M2 ( 50000 20000 ) ( 66000 * ) VIA23
      NEW M3 ( 66000 20000 ) ( * 30000 ) ;
    - res_valid ( PIN res_valid ) ( u_stray Y ) + USE SIGNAL
      + ROUTED M4 ( 80000 60000 ) ( * 30000 ) VIA45
      NEW M5 ( 80000 30000 ) ( 100000 * 40 ) ;
END NETS
END DESIGN
