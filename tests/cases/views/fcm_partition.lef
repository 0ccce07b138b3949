VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO fcm_partition
  FOREIGN fcm_partition 0 0 ;
  CLASS BLOCK ;
  SIZE 1750 BY 700 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  870.62 699.28 870.82 700 ;
    END
  END clk
  PIN compare_record[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  300.38 0 300.58 0.72 ;
    END
  END compare_record[10]
  PIN level_flag[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  878.3 699.28 878.5 700 ;
    END
  END level_flag[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1716.56 3.56 1720.56 695.74 ;
        RECT  1639.76 3.56 1643.76 695.74 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 1750 700 ;
    LAYER Metal2 ;
     RECT  0 0 1750 700 ;
    LAYER Metal3 ;
     RECT  0 0 1750 700 ;
    LAYER Metal4 ;
     RECT  0 0 1750 700 ;
    LAYER Metal5 ;
     RECT  0 0 1750 700 ;
    LAYER TopMetal1 ;
     RECT  0 0 1750 700 ;
  END
END fcm_partition
END LIBRARY
