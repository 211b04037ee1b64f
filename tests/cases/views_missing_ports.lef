VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO gse
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN gse 0 0 ;
  SIZE 208.656 BY 270 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 134.988 0.2 135.012 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 132.972 0.2 132.996 ;
    END
  END rst_n
END gse

END LIBRARY
