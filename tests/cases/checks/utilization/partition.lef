VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sacc_channel
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN sacc_channel 0 0 ;
  SIZE 820 BY 1330 ;
END sacc_channel

END LIBRARY
