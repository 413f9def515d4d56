VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sacc_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 820000 1330000 ) ;
COMPONENTS 2 ;
- u_adc_capture/sample_reg sg13g2_dfrbpq_1 + PLACED ( 400320 1300320 ) N ;
- u_adc_capture/data_buf sg13g2_buf_4 + PLACED ( 420000 1300320 ) N ;
END COMPONENTS
END DESIGN
