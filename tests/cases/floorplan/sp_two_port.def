# The power SRAM left as release 1.0's two-port 256x16
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ec_band ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1022880 653940 ) ;
ROW ROW_1_2 CoreSite 790560 3780 N DO 482 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 960 200340 N DO 2127 BY 1 STEP 480 0 ;
ROW ROW_171_2 CoreSite 790560 646380 FS DO 482 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - u_state_sram.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 960 585800 ) N ;
    - u_power_sram.u_macro RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 960 294840 ) N ;
    - u_weight_sram.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 960 3780 ) FS ;
    - band_dft sg13g2_buf_1 + PLACED ( 400320 461160 ) N ;
    - band_update sg13g2_buf_1 + PLACED ( 400320 181440 ) N ;
END COMPONENTS
PINS 3 ;
    - frame_rx[0] + NET frame_rx[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 800160 653580 ) N ;
    - bist_en + NET bist_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 960000 653580 ) N ;
    - result_data[0] + NET result_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 850560 360 ) N ;
END PINS
BLOCKAGES 3 ;
    - PLACEMENT RECT ( 960 570800 ) ( 790440 585800 ) ;
    - PLACEMENT RECT ( 960 359200 ) ( 790440 374200 ) ;
    - PLACEMENT RECT ( 960 68140 ) ( 790440 83140 ) ;
END BLOCKAGES
END DESIGN
