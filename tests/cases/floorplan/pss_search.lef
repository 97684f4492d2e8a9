VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO pss_search
  CLASS BLOCK ;
  FOREIGN pss_search 0 0 ;
  ORIGIN 0 0 ;
  SIZE 400.32 BY 151.2 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 99.98 150.68 100.18 151.20 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 101.90 150.68 102.10 151.20 ;
    END
  END rst_n
  PIN bc_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 103.82 150.68 104.02 151.20 ;
    END
  END bc_valid
  PIN peak_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 105.74 150.68 105.94 151.20 ;
    END
  END peak_valid
  PIN peak_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 107.66 150.68 107.86 151.20 ;
    END
  END peak_ready
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 109.58 150.68 109.78 151.20 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 111.50 150.68 111.70 151.20 ;
    END
  END scan_out[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 113.42 150.68 113.62 151.20 ;
    END
  END scan_in[1]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 115.34 150.68 115.54 151.20 ;
    END
  END scan_out[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 117.26 150.68 117.46 151.20 ;
    END
  END scan_in[2]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 119.18 150.68 119.38 151.20 ;
    END
  END scan_out[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 121.10 150.68 121.30 151.20 ;
    END
  END scan_in[3]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 123.02 150.68 123.22 151.20 ;
    END
  END scan_out[3]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal5 ;
        RECT 0 20.0 400.32 24.0 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal5 ;
        RECT 0 60.0 400.32 64.0 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 0 0 400.32 151.2 ;
    LAYER Metal2 ;
      RECT 0 0 400.32 151.2 ;
    LAYER Metal3 ;
      RECT 0 0 400.32 151.2 ;
    LAYER Metal4 ;
      RECT 0 0 400.32 151.2 ;
  END
END pss_search
END LIBRARY
