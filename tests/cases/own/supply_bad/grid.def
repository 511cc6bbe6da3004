VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN photinia ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10000 10000 ) ( 110000 10000 )
        NEW Metal2 200 + SHAPE STRIPE ( 50000 10000 ) ( 50000 60000 )
        NEW Metal1 0 + SHAPE STRIPE ( 50000 10000 ) Via1_XX
        NEW TopMetal1 12000 + SHAPE RING ( 150000 0 ) ( 150000 200000 ) ;
END SPECIALNETS
END DESIGN
