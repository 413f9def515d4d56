VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sacc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3400000 1700000 ) ;
ROW ROW_0 CoreSite 15360 11340 N DO 7021 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 15360 15120 FS DO 7021 BY 1 STEP 480 0 ;
COMPONENTS 11 ;
- u_chan0 sacc_channel + FIXED ( 15360 350000 ) N ;
- u_chan1 sacc_channel + FIXED ( 865360 350000 ) N ;
- u_chan2 sacc_channel + FIXED ( 1715360 350000 ) N ;
- u_chan3 sacc_channel + FIXED ( 2570360 350000 ) N ;
- u_sequencer/state_reg sg13g2_dfrbpq_1 + PLACED ( 100320 11340 ) N ;
- u_sequencer/trig_buf sg13g2_buf_4 + PLACED ( 120000 11340 ) N ;
- spare_c00_tielo_0 sg13g2_tielo + FIXED ( 300000 11340 ) N ;
- spare_c00_inv_0 sg13g2_inv_1 + FIXED ( 301920 11340 ) N ;
- spare_c00_dff_0 sg13g2_sdfrbpq_1 + FIXED ( 300000 15120 ) FS ;
- spare_c00_diode_0 sg13g2_antennanp + FIXED ( 303360 11340 ) N ;
- FILLER_0_0 sg13g2_fill_8 + PLACED ( 200160 11340 ) N ;
END COMPONENTS
END DESIGN
