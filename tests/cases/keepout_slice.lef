VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO mle_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 25 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 10 0 10.024 0.1 ;
    END
  END core_clk
END mle_slice

END LIBRARY
