VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sacc_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 60000 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 230 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 230 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 11340 N DO 230 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 4800 15120 FS DO 230 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
- flop0 sg13g2_sdfrbpq_1 + PLACED ( 9600 3780 ) N ;
- flop1 sg13g2_sdfrbpq_1 + PLACED ( 9600 7560 ) FS ;
- flop_off sg13g2_sdfrbpq_1 + PLACED ( 9600 11340 ) N ;
- tie sg13g2_tielo + PLACED ( 9600 15120 ) FS ;
- spare_c00_tielo_0 sg13g2_tielo + FIXED ( 60000 3780 ) N ;
- spare_c00_tiehi_0 sg13g2_tiehi + FIXED ( 62400 3780 ) N ;
- spare_c00_dff_0 sg13g2_sdfrbpq_1 + FIXED ( 60000 7560 ) FS ;
- spare_c00_dff_1 sg13g2_sdfrbpq_1 + FIXED ( 60000 11340 ) N ;
- spare_c00_inv_0 sg13g2_inv_1 + FIXED ( 64800 3780 ) N ;
END COMPONENTS
PINS 5 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -400 ) ( 100 400 ) + PLACED ( 30240 400 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -400 ) ( 100 400 ) + PLACED ( 40320 400 ) N ;
- core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -400 ) ( 100 400 ) + PLACED ( 45120 400 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -400 ) ( 100 400 ) + PLACED ( 50400 400 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -400 ) ( 100 400 ) + PLACED ( 70560 400 ) N ;
END PINS
NETS 10 ;
- clk_core ( PIN clk_core ) ( flop0 CLK ) ( flop1 CLK ) ( flop_off CLK ) ;
- scan_en ( PIN scan_en ) ( flop0 SCE ) ( flop1 SCE ) ( flop_off SCE ) ;
- core_rst_n ( PIN core_rst_n ) ( flop0 RESET_B ) ( flop1 RESET_B ) ( flop_off RESET_B ) ;
- scan_in[0] ( PIN scan_in[0] ) ( flop0 SCD ) ;
- q0 ( flop0 Q ) ( flop1 D ) ( flop1 SCD ) ;
- q1 ( flop1 Q ) ( flop_off D ) ( spare_c00_dff_1 SCD ) ;
- scan_out[0] ( PIN scan_out[0] ) ( spare_c00_dff_1 Q ) ;
- zero ( tie L_LO ) ( flop0 D ) ( flop_off SCD ) ;
- spare_c00_low_0 ( spare_c00_tielo_0 L_LO ) ( spare_c00_dff_0 CLK ) ( spare_c00_dff_0 D ) ( spare_c00_dff_0 SCD )
  ( spare_c00_dff_0 SCE ) ( spare_c00_dff_1 CLK ) ( spare_c00_dff_1 D ) ( spare_c00_dff_1 SCE ) ( spare_c00_inv_0 A ) ;
- spare_c00_high_0 ( spare_c00_tiehi_0 L_HI ) ( spare_c00_dff_0 RESET_B ) ( spare_c00_dff_1 RESET_B ) ;
END NETS
END DESIGN
