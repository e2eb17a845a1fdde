VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ec_band ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1119360 748440 ) ;
ROW ROW_0 CoreSite 960 3780 N DO 2328 BY 1 STEP 480 0 ;
ROW ROW_196 CoreSite 960 744660 FS DO 2328 BY 1 STEP 480 0 ;
COMPONENTS 1 ;
    - u_cell sg13g2_inv_1 + PLACED ( 960 3780 ) N ;
END COMPONENTS
END DESIGN
