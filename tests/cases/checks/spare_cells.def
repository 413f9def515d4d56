VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 60000 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 1240 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 1240 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 11340 N DO 1240 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 4800 15120 FS DO 1240 BY 1 STEP 480 0 ;
COMPONENTS 27 ;
- clkbuf_0_clk_core sg13g2_buf_8 + PLACED ( 100320 3780 ) N ;
- clkbuf_leaf_0_clk_core sg13g2_buf_8 + PLACED ( 110400 3780 ) N ;
- flop0 sg13g2_sdfrbpq_1 + PLACED ( 120480 7560 ) FS ;
- flop1 sg13g2_sdfrbpq_1 + PLACED ( 140160 7560 ) FS ;
- u_core_rst_sync/_7_ sg13g2_nand2_1 + PLACED ( 100320 11340 ) N ;
- u_core/reset_buffer sg13g2_buf_1 + PLACED ( 104640 11340 ) N ;
- tie sg13g2_tielo + PLACED ( 160320 15120 ) FS ;
- u_far/gate sg13g2_nand2_1 + PLACED ( 590400 3780 ) N ;
- spare_c00_tielo_0 sg13g2_tielo + FIXED ( 19680 3780 ) N ;
- spare_c00_tielo_1 sg13g2_tielo + FIXED ( 19680 7560 ) FS ;
- spare_c00_tiehi_0 sg13g2_tiehi + FIXED ( 21600 3780 ) N ;
- spare_c00_inv_0 sg13g2_inv_1 + FIXED ( 23520 3780 ) N ;
- spare_c00_inv_1 sg13g2_inv_1 + FIXED ( 24960 3780 ) N ;
- spare_c00_nand2_0 sg13g2_nand2_1 + FIXED ( 26400 3780 ) N ;
- spare_c00_xor2_0 sg13g2_xor2_1 + FIXED ( 21600 7560 ) FS ;
- spare_c00_dff_0 sg13g2_sdfrbpq_1 + FIXED ( 19680 11340 ) N ;
- spare_c00_diode_0 sg13g2_antennanp + FIXED ( 28800 3780 ) N ;
- spare_c01_tielo_0 sg13g2_tielo + FIXED ( 249600 3780 ) N ;
- spare_c01_tiehi_0 sg13g2_tiehi + FIXED ( 251520 3780 ) N ;
- spare_c01_inv_0 sg13g2_inv_1 + FIXED ( 253440 3780 ) N ;
- spare_c01_inv_1 sg13g2_inv_1 + FIXED ( 254880 3780 ) N ;
- spare_c01_nand2_0 sg13g2_nand2_1 + PLACED ( 256320 3780 ) N ;
- spare_c01_dff_0 sg13g2_sdfrbpq_1 + FIXED ( 249600 11340 ) N ;
- spare_c01_diode_0 sg13g2_antennanp + FIXED ( 258720 3780 ) N ;
- spare_c01_latch_0 sg13g2_dlhq_1 + FIXED ( 249600 7560 ) FS ;
- filler_0 sg13g2_fill_8 + PLACED ( 300000 3780 ) N ;
- filler_1 sg13g2_fill_8 + PLACED ( 580000 15120 ) FS ;
END COMPONENTS
PINS 2 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -400 ) ( 100 400 ) + PLACED ( 100320 400 ) N ;
- core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -400 ) ( 100 400 ) + PLACED ( 110400 400 ) N ;
END PINS
NETS 15 ;
- clk_core ( PIN clk_core ) ( clkbuf_0_clk_core A ) ;
- clknet_0_clk_core ( clkbuf_0_clk_core X ) ( clkbuf_leaf_0_clk_core A ) ;
- clknet_leaf_0_clk_core ( clkbuf_leaf_0_clk_core X ) ( flop0 CLK ) ( flop1 CLK ) ;
- core_rst_n ( PIN core_rst_n ) ( u_core_rst_sync/_7_ A ) ( u_core_rst_sync/_7_ B ) ;
- core_rst_sync_n ( u_core_rst_sync/_7_ Y ) ( u_core/reset_buffer A ) ;
- reset_tree ( u_core/reset_buffer X ) ( flop0 RESET_B ) ( flop1 RESET_B ) ;
- zero ( tie L_LO ) ( flop0 D ) ( flop0 SCD ) ( flop0 SCE ) ( flop1 D ) ( flop1 SCD ) ( flop1 SCE ) ( u_far/gate B ) ;
- q1 ( flop1 Q ) ( spare_c00_inv_1 A ) ;
- eco_out ( spare_c00_inv_1 Y ) ( u_far/gate A ) ;
- spare_c00_low_0 ( spare_c00_tielo_0 L_LO ) ( spare_c00_inv_0 A ) ( spare_c00_nand2_0 A ) ( spare_c00_nand2_0 B )
  ( spare_c00_dff_0 CLK ) ( spare_c00_dff_0 D ) ( spare_c00_dff_0 SCD ) ( spare_c00_dff_0 SCE ) ;
- spare_c00_low_1 ( spare_c00_tielo_1 L_LO ) ( spare_c00_xor2_0 A ) ( spare_c00_xor2_0 B ) ;
- spare_c00_high_0 ( spare_c00_tiehi_0 L_HI ) ( spare_c00_dff_0 RESET_B ) ;
- spare_c01_low_0 ( spare_c01_tielo_0 L_LO ) ( spare_c01_inv_0 A ) ( spare_c01_inv_1 A ) ( spare_c01_nand2_0 A )
  ( spare_c01_nand2_0 B ) ( spare_c01_dff_0 CLK ) ( spare_c01_dff_0 D ) ( spare_c01_dff_0 SCD ) ( spare_c01_dff_0 SCE )
  ( spare_c01_latch_0 D ) ;
- spare_c01_high_0 ( spare_c01_tiehi_0 L_HI ) ( spare_c01_dff_0 RESET_B ) ;
- spare_c01_high_1 ( spare_c01_latch_0 GATE ) ;
END NETS
END DESIGN
