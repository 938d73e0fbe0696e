# ======================================================================
# views_case.lef    Abstract of views_case, as write_abstract_lef writes
# ======================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

VIA views_case_via5_6_2200_2200_1_1_820_820
  VIARULE via5Array ;
  CUTSIZE 0.9 0.9 ;
  LAYERS Metal5 TopVia1 TopMetal1 ;
  CUTSPACING 1.06 1.06 ;
  ENCLOSURE 0.65 0.65 0.65 0.65 ;
  ROWCOL 1 1 ;
END views_case_via5_6_2200_2200_1_1_820_820

MACRO views_case
  FOREIGN views_case 0 0 ;
  CLASS BLOCK ;
  SIZE 900 BY 400 ;
  PIN VSS
    USE GROUND ;
    DIRECTION INOUT ;
  END VSS
  PIN VDD
    USE POWER ;
    DIRECTION INOUT ;
  END VDD
  PIN async_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  240 70 310 140 ;
    END
  END async_in
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  60 70 130 140 ;
    END
  END clk
  PIN data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  330 70 400 140 ;
    END
  END data[0]
  PIN data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  420 70 490 140 ;
    END
  END data[1]
  PIN flag
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  690 70 760 140 ;
    END
  END flag
  PIN mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  150 70 220 140 ;
    END
  END mode
  PIN result
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  780 70 850 140 ;
    END
  END result
  OBS
    LAYER Metal1 ;
     RECT  140 140 760 260 ;
    LAYER TopMetal2 ;
     RECT  140 200 760 260 ;
    LAYER Metal5 ;
      VIA 450 230 views_case_via5_6_2200_2200_1_1_820_820 ;
  END
END views_case
END LIBRARY
