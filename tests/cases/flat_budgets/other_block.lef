VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rdc_spare
  FOREIGN rdc_spare 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 100 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 50 0.5 50.4 ;
    END
  END clk
END rdc_spare

END LIBRARY
