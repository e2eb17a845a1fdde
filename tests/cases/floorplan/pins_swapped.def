# rx0_tdata[1] lies west of rx0_tdata[0], against the listed order
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lucerne_ec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 460000 92000 ) ;
PINS 8 ;
    - rx0_tdata[0] + NET rx0_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -200 -500 ) ( 200 500 )
        + PLACED ( 40320 91500 ) S ;
    - rx0_tdata[1] + NET rx0_tdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -200 -500 ) ( 200 500 )
        + PLACED ( 37440 91500 ) S ;
    - tx0_tdata[0] + NET tx0_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -200 -500 ) ( 200 500 )
        + PLACED ( 80160 91500 ) S ;
    - out0_tdata[0] + NET out0_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -200 -500 ) ( 200 500 )
        + PLACED ( 60000 500 ) N ;
    - out0_tdata[1] + NET out0_tdata[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -200 -500 ) ( 200 500 )
        + PLACED ( 62880 500 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -200 ) ( 500 200 )
        + PLACED ( 500 46200 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -200 ) ( 500 200 )
        + PLACED ( 500 42840 ) N ;
    - VDD + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 40000 87000 ) N ;
END PINS
END DESIGN
