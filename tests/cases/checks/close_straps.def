VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN close_straps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 300000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD )
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 15000 20000 ) ( 15000 120000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 115000 20000 ) ( 115000 120000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 215000 20000 ) ( 215000 60000 )
      + USE POWER ;
    - VSS ( * VSS )
      + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 25000 20000 ) ( 25000 120000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 128000 20000 ) ( 128000 120000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 225000 20000 ) ( 225000 60000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 20000 200000 ) ( 20000 300000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 26000 200000 ) ( 26000 300000 )
      + USE GROUND ;
END SPECIALNETS
END DESIGN
