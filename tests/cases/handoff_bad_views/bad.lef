# Bad case for the view read-back: VDD is on M8 only, and an obstruction covers M9 with VSS under it
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO handoff_case
  CLASS BLOCK ;
  FOREIGN handoff_case 0 0 ;
  ORIGIN 0 0 ;
  SIZE 10.000 BY 10.000 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.000 0.096 1.024 ;
    END
  END clk
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.000 0.096 2.024 ;
    END
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.904 2.000 10.000 2.024 ;
    END
  END data_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 1.000 0.500 2.000 9.500 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 4.000 0.500 5.000 9.500 ;
    END
  END VSS
  OBS
    LAYER M9 ;
      RECT 0.000 0.000 10.000 10.000 ;
  END
END handoff_case

END LIBRARY
