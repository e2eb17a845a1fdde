# Outline at 5:1 with 50 um channels
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lucerne_ec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4638240 929880 ) ;
ROW ROW_0 CoreSite 0 0 N DO 9662 BY 1 STEP 480 0 ;
ROW ROW_245 CoreSite 0 926100 N DO 9662 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_band0 ec_band + FIXED ( 100320 30240 ) N ;
    - u_band1 ec_band + FIXED ( 1269680 30240 ) N ;
    - u_band2 ec_band + FIXED ( 2439040 30240 ) N ;
    - u_band3 ec_band + FIXED ( 3608400 30240 ) N ;
END COMPONENTS
END DESIGN
