VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO jcu
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.8 BY 8.64 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.4 0 5.424 0.096 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.416 0 4.44 0.096 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.384 0 6.408 0.096 ;
    END
  END scan_en
  PIN din[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 2.016 0.096 2.04 ;
    END
  END din[0]
  PIN din[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 3.024 0.096 3.048 ;
    END
  END din[1]
  PIN din[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 4.032 0.096 4.056 ;
    END
  END din[2]
  PIN din[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 5.04 0.096 5.064 ;
    END
  END din[3]
  PIN dout[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 10.704 3.024 10.8 3.048 ;
    END
  END dout[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 0.5 2.4 10.3 4.0 ;
    END
    PORT
      LAYER M9 ;
        RECT 2.0 0.5 3.6 8.14 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 0.5 5.6 10.3 7.2 ;
    END
    PORT
      LAYER M9 ;
        RECT 7.2 0.5 8.8 8.14 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 10.8 8.64 ;
    LAYER M2 ;
      RECT 0 0 10.8 8.64 ;
    LAYER M3 ;
      RECT 0 0 10.8 8.64 ;
    LAYER M4 ;
      RECT 0 0 10.8 8.64 ;
    LAYER M5 ;
      RECT 0 0 10.8 8.64 ;
    LAYER M6 ;
      RECT 0 0 10.8 8.64 ;
    LAYER M7 ;
      RECT 0 0 10.8 8.64 ;
  END
END jcu

END LIBRARY
