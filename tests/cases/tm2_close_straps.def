VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_close_straps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 100000 ) ;

# Two 6 um TopMetal2 straps with 4 um between them over 200 um, which TM2.bR forbids.
SPECIALNETS 2 ;
- VDD
  + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 50000 20000 ) ( 250000 20000 )
  + USE POWER ;
- VSS
  + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 50000 30000 ) ( 250000 30000 )
  + USE GROUND ;
END SPECIALNETS

END DESIGN
