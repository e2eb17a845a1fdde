VERSION 5.8 ;
MACRO ec_band
  CLASS BLOCK ;
  SIZE 1119.36 BY 748.44 ;
END ec_band
END LIBRARY
