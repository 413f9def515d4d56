VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30240 ) ;
COMPONENTS 14 ;
    - flop0 sg13g2_dfrbpq_1 + PLACED ( 1920 3780 ) N ;
    - flop1 sg13g2_dfrbpq_1 + PLACED ( 1920 7560 ) FS ;
    - flop2 sg13g2_dfrbpq_1 + PLACED ( 1920 11340 ) N ;
    - flop3 sg13g2_dfrbpq_1 + PLACED ( 1920 15120 ) FS ;
    - gate0 sg13g2_nand2_1 + PLACED ( 30720 3780 ) N ;
    - gate1 sg13g2_nand2_1 + PLACED ( 30720 7560 ) FS ;
    - u_lane/hold1 sg13g2_dlygate4sd3_1 + PLACED ( 30720 11340 ) N ;
    - hold2 sg13g2_buf_1 + PLACED ( 30720 15120 ) FS ;
    - spacer sg13g2_dlygate4sd1_1 + PLACED ( 40320 3780 ) N ;
    - decap0 sg13g2_decap_8 + PLACED ( 40320 7560 ) FS ;
    - decap1 sg13g2_decap_8 + PLACED ( 40320 11340 ) N ;
    - fill0 sg13g2_fill_8 + PLACED ( 40320 15120 ) FS ;
    - spare_c00_dly_0 sg13g2_dlygate4sd3_1 + FIXED ( 49920 3780 ) N ;
    - spare_c00_buf_0 sg13g2_buf_2 + FIXED ( 49920 7560 ) FS ;
END COMPONENTS
END DESIGN
