# A TopMetal2 obstruction over the block
VERSION 5.8 ;
MACRO lucerne_ec
  CLASS BLOCK ;
  SIZE 4638.24 BY 929.88 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  451.82 870 461.82 929.32 ;
        RECT  1379.47 870 1389.47 929.32 ;
        RECT  2307.12 870 2317.12 929.32 ;
        RECT  3234.77 870 3244.77 929.32 ;
        RECT  4162.42 870 4172.42 929.32 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  463.82 870 473.82 929.32 ;
        RECT  1391.47 870 1401.47 929.32 ;
        RECT  2319.12 870 2329.12 929.32 ;
        RECT  3246.77 870 3256.77 929.32 ;
        RECT  4174.42 870 4184.42 929.32 ;
    END
  END VSS
  OBS
    LAYER TopMetal1 ;
     RECT  0 0 4638.24 929.88 ;
    LAYER TopMetal2 ;
     RECT  0 0 4638.24 929.88 ;
  END
END lucerne_ec
END LIBRARY
