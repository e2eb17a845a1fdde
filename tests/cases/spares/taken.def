VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lucerne_ec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 88320 7560 ) ;

PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS

COMPONENTS 19 ;
    - spare_c00_inv_0 sg13g2_inv_1 + FIXED ( 0 0 ) N ;
    - spare_c00_nand2_0 sg13g2_nand2_1 + FIXED ( 1440 0 ) N ;
    - spare_c00_nor2_0 sg13g2_nor2_1 + FIXED ( 3360 0 ) N ;
    - spare_c00_aoi21_0 sg13g2_a21oi_1 + FIXED ( 5280 0 ) N ;
    - spare_c00_oai21_0 sg13g2_o21ai_1 + FIXED ( 7680 0 ) N ;
    - spare_c00_xor2_0 sg13g2_xor2_1 + FIXED ( 10080 0 ) N ;
    - spare_c00_mux2_0 sg13g2_mux2_1 + FIXED ( 13920 0 ) N ;
    - spare_c00_buf_0 sg13g2_buf_4 + FIXED ( 18720 0 ) N ;
    - spare_c00_tiehi_0 sg13g2_tiehi + FIXED ( 22560 0 ) N ;
    - spare_c00_tielo_0 sg13g2_tielo + FIXED ( 24480 0 ) N ;
    - spare_c00_flop_0 sg13g2_sdfrbp_1 + FIXED ( 26400 0 ) N ;
    - spare_c00_flop_1 sg13g2_sdfrbp_1 + FIXED ( 44640 0 ) N ;
    - spare_c00_flop_2 sg13g2_sdfrbp_1 + FIXED ( 62880 0 ) N ;
    - spare_c00_tie_0 sg13g2_tielo + FIXED ( 81120 0 ) N ;
    - spare_c00_tie_1 sg13g2_tielo + FIXED ( 83040 0 ) N ;
    - spare_c00_tie_2 sg13g2_tielo + FIXED ( 84960 0 ) N ;
    - u_reset_sync.u_bypass sg13g2_mux2_1 + PLACED ( 0 3780 ) FS ;
    - u_decoder.bad_opcode_gate sg13g2_nor2_1 + PLACED ( 44640 3780 ) FS ;
    - u_decoder.reserved_ok_gate sg13g2_nor2_1 + PLACED ( 62880 3780 ) FS ;
END COMPONENTS

NETS 12 ;
    - clk ( PIN clk ) ( spare_c00_flop_0 CLK ) ( spare_c00_flop_1 CLK ) ( spare_c00_flop_2 CLK ) + USE CLOCK ;
    - reset_n ( u_reset_sync.u_bypass X ) ( spare_c00_flop_0 RESET_B ) ( spare_c00_flop_1 RESET_B )
      ( spare_c00_flop_2 RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( spare_c00_flop_0 SCE ) ( spare_c00_flop_1 SCE ) ( spare_c00_flop_2 SCE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( spare_c00_flop_0 SCD ) + USE SIGNAL ;
    - scan_spare_c00_flop_0_Q ( spare_c00_flop_0 Q ) ( spare_c00_flop_1 SCD ) + USE SIGNAL ;
    - scan_spare_c00_flop_1_Q ( spare_c00_flop_1 Q ) ( spare_c00_flop_2 SCD ) + USE SIGNAL ;
    - scan_out ( spare_c00_flop_2 Q ) ( PIN scan_out ) + USE SIGNAL ;
    - u_decoder.command_bad_opcode ( u_decoder.bad_opcode_gate Y ) ( spare_c00_flop_1 D ) + USE SIGNAL ;
    - u_decoder.command_reserved_ok ( u_decoder.reserved_ok_gate Y ) ( spare_c00_flop_2 D ) + USE SIGNAL ;
    - spare_c00_low_0 ( spare_c00_tie_0 L_LO ) ( spare_c00_inv_0 A ) ( spare_c00_nand2_0 A ) ( spare_c00_nand2_0 B )
      ( spare_c00_nor2_0 A ) ( spare_c00_nor2_0 B ) ( spare_c00_xor2_0 A ) ( spare_c00_xor2_0 B ) + USE SIGNAL ;
    - spare_c00_low_1 ( spare_c00_tie_1 L_LO ) ( spare_c00_aoi21_0 A1 ) ( spare_c00_aoi21_0 A2 ) ( spare_c00_aoi21_0 B1 )
      ( spare_c00_oai21_0 A1 ) ( spare_c00_oai21_0 A2 ) ( spare_c00_oai21_0 B1 ) ( spare_c00_buf_0 A ) + USE SIGNAL ;
    - spare_c00_low_2 ( spare_c00_tie_2 L_LO ) ( spare_c00_mux2_0 A0 ) ( spare_c00_mux2_0 A1 ) ( spare_c00_mux2_0 S )
      ( spare_c00_flop_0 D ) + USE SIGNAL ;
END NETS

END DESIGN
