# The cut-down partition with frame_rx[0] one site east
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ec_band ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1063200 684180 ) ;
ROW ROW_0_2 CoreSite 790560 3780 N DO 566 BY 1 STEP 480 0 ;
ROW ROW_1_2 CoreSite 790560 7560 FS DO 566 BY 1 STEP 480 0 ;
ROW ROW_90_2 CoreSite 790560 343980 N DO 566 BY 1 STEP 480 0 ;
TRACKS X 480 DO 2214 STEP 480 LAYER Metal1 ;
TRACKS Y 420 DO 1628 STEP 420 LAYER Metal1 ;
VIAS 2 ;
    - via1_2_8000_440_1_8_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 8  ;
    - via5_6_8000_440_1_8_840_840 + RECT Metal5 ( -3250 -310 ) ( 3250 310 )
      + RECT TopMetal1 ( -4000 -630 ) ( 4000 630 )
      + RECT TopVia1 ( -3150 -210 ) ( -2730 210 )
      + RECT TopVia1 ( -2310 -210 ) ( -1890 210 )
      + RECT TopVia1 ( -1470 -210 ) ( -1050 210 )
      + RECT TopVia1 ( -630 -210 ) ( -210 210 )
      + RECT TopVia1 ( 210 -210 ) ( 630 210 )
      + RECT TopVia1 ( 1050 -210 ) ( 1470 210 )
      + RECT TopVia1 ( 1890 -210 ) ( 2310 210 )
      + RECT TopVia1 ( 2730 -210 ) ( 3150 210 ) ;
END VIAS
COMPONENTS 5 ;
    - u_power_sram.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 960 309960 ) FS ;
    - u_state_sram.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 960 616040 ) N ;
    - u_weight_sram.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 960 3780 ) FS ;
    - u_dft.stage_reg sg13g2_sdfrbpq_1 + PLACED ( 862080 343980 ) N ;
    - u_product.sum_reg sg13g2_sdfrbpq_1 + PLACED ( 915840 7560 ) FS ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -4000 -820 ) ( 4000 820 )
        + LAYER TopMetal1 ( -4000 -683360 ) ( 4000 -681720 )
        + LAYER TopMetal1 ( -4000 -683360 ) ( 4000 820 )
        + FIXED ( 1047600 683360 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -4000 -820 ) ( 4000 820 )
        + LAYER TopMetal1 ( -4000 -683360 ) ( 4000 -681720 )
        + LAYER TopMetal1 ( -4000 -683360 ) ( 4000 820 )
        + FIXED ( 1027600 683360 ) N ;
    - frame_rx[0] + NET frame_rx[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 862560 683820 ) N ;
    - result_data[0] + NET result_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 915840 360 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) ( * VDD! ) ( * VDDARRAY! ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 3600 48780 ) ( 781180 48780 )
      NEW TopMetal1 8000 + SHAPE STRIPE ( 1047600 0 ) ( 1047600 684180 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 790560 7560 ) ( 1062240 7560 )
      NEW Metal5 0 + SHAPE STRIPE ( 1047600 7560 ) via5_6_8000_440_1_8_840_840
      NEW Metal1 0 + SHAPE STRIPE ( 1047600 7560 ) via1_2_8000_440_1_8_410_410 ;
    - VSS ( PIN VSS ) ( * VSS ) ( * VSS! ) + USE GROUND
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 10840 58780 ) ( 791600 58780 )
      NEW TopMetal1 8000 + SHAPE STRIPE ( 1027600 0 ) ( 1027600 684180 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 790560 3780 ) ( 1062240 3780 )
      NEW Metal5 0 + SHAPE STRIPE ( 1027600 3780 ) via5_6_8000_440_1_8_840_840
      NEW Metal1 0 + SHAPE STRIPE ( 1027600 3780 ) via1_2_8000_440_1_8_410_410 ;
END SPECIALNETS
END DESIGN
