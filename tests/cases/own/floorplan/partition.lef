VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sga_channel
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1600 BY 800 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal4 ;
        RECT 1599 400 1600 400.5 ;
    END
  END clk
END sga_channel

END LIBRARY
