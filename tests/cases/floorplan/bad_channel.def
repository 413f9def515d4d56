VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sacc_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 820000 1330000 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 1318440 FS DO 1688 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
- u_lane_even/u_bank0/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 129120 937440 ) N ;
- u_lane_even/u_bank1/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 129120 646380 ) N ;
- u_lane_odd/u_bank0/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 129120 415800 ) N ;
- u_lane_odd/u_bank1/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 129120 124740 ) FS ;
- u_adc_capture/sample_reg sg13g2_dfrbpq_1 + PLACED ( 400320 1300320 ) N ;
- u_lane_odd/keepout_inv sg13g2_inv_1 + PLACED ( 300000 346080 ) N ;
END COMPONENTS
PINS 2 ;
- adc_clk + NET adc_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -400 ) ( 100 400 ) + PLACED ( 400320 400 ) N ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 ) + PLACED ( 410400 1000 ) N ;
END PINS
NETS 2 ;
- adc_clk ( PIN adc_clk ) ( u_adc_capture/sample_reg CLK ) ;
- clk_core ( PIN clk_core ) ;
END NETS
END DESIGN
