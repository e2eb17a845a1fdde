# Four VDD pads instead of five
VERSION 5.8 ;
MACRO lucerne_ec
  CLASS BLOCK ;
  SIZE 4638.24 BY 929.88 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  452.82 870 462.82 929.32 ;
        RECT  1380.47 870 1390.47 929.32 ;
        RECT  2308.12 870 2318.12 929.32 ;
        RECT  3235.77 870 3245.77 929.32 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  464.82 870 474.82 929.32 ;
        RECT  1392.47 870 1402.47 929.32 ;
        RECT  2320.12 870 2330.12 929.32 ;
        RECT  3247.77 870 3257.77 929.32 ;
        RECT  4175.42 870 4185.42 929.32 ;
    END
  END VSS
  OBS
    LAYER TopMetal1 ;
     RECT  0 0 4638.24 929.88 ;
  END
END lucerne_ec
END LIBRARY
