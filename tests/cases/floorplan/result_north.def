# result_data[0] on the north edge, where only the frame, configuration and BIST ports belong
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ec_band ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1119360 748440 ) ;
ROW ROW_0 CoreSite 960 3780 N DO 2328 BY 1 STEP 480 0 ;
ROW ROW_195 CoreSite 960 740880 FS DO 2328 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_state_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 960 607690 ) N ;
    - u_power_sram.u_macro RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 698450 305735 ) N ;
    - u_weight_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 960 3780 ) FS ;
END COMPONENTS
PINS 3 ;
    - frame_rx[0] + NET frame_rx[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -200 -500 ) ( 200 500 )
        + PLACED ( 800160 747940 ) S ;
    - result_data[0] + NET result_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -200 -500 ) ( 200 500 )
        + PLACED ( 900000 747940 ) S ;
    - result_data[1] + NET result_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -200 -500 ) ( 200 500 )
        + PLACED ( 800160 500 ) N ;
END PINS
END DESIGN
