VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slow_clock_branch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 4 ;
    - delay0 sg13g2_dlygate4sd3_1 + PLACED ( 1000 3780 ) N ;
    - late_flop sg13g2_dfrbpq_1 + PLACED ( 9000 3780 ) N ;
    - hold12 sg13g2_dlygate4sd3_1 + PLACED ( 20000 3780 ) N ;
    - mystery_cell_1 sg13g2_buf_1 + PLACED ( 30000 3780 ) N ;
END COMPONENTS
END DESIGN
