VERSION 5.8 ;
DESIGN lucerne_ec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4638240 929880 ) ;
END DESIGN
