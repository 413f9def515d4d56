VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slow_clock_branch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 10 ;
    - delay0 sg13g2_dlygate4sd3_1 + PLACED ( 1000 3780 ) N ;
    - late_flop sg13g2_dfrbpq_1 + PLACED ( 9000 3780 ) N ;
    - spare_c00_tielo_0 sg13g2_tielo + FIXED ( 40320 3780 ) N ;
    - spare_c00_tiehi_0 sg13g2_tiehi + FIXED ( 42240 3780 ) N ;
    - spare_c00_inv_0 sg13g2_inv_1 + FIXED ( 44160 3780 ) N ;
    - spare_c00_inv_1 sg13g2_inv_2 + FIXED ( 45600 3780 ) N ;
    - spare_c00_dly_0 sg13g2_dlygate4sd3_1 + FIXED ( 40320 7560 ) FS ;
    - spare_c00_dff_0 sg13g2_sdfrbpq_1 + FIXED ( 44160 7560 ) FS ;
    - spare_c00_diode_0 sg13g2_antennanp + FIXED ( 40320 11340 ) N ;
    - spare_c00_diode_1 sg13g2_antennanp + FIXED ( 41280 11340 ) N ;
END COMPONENTS
END DESIGN
