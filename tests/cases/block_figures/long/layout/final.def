# Outline of RTL freeze: 4.31 mm2 at 6.7:1
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lucerne_ec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5381280 801360 ) ;
ROW ROW_0 CoreSite 0 0 N DO 11210 BY 1 STEP 480 0 ;
ROW ROW_211 CoreSite 0 797580 N DO 11210 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_band0 ec_band + FIXED ( 100320 30240 ) N ;
    - u_band1 ec_band + FIXED ( 1239840 30240 ) N ;
    - u_band2 ec_band + FIXED ( 2379360 30240 ) N ;
    - u_band3 ec_band + FIXED ( 3518880 30240 ) N ;
END COMPONENTS
END DESIGN
