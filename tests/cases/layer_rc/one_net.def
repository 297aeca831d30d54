VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN groyne ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NETS 1 ;
    - n1 ( a Y ) ( b A )
      + ROUTED M2 ( 1000 1000 ) ( 60000 * ) VIA23
      NEW M3 ( 60000 1000 ) ( * 50000 ) ;
END NETS
END DESIGN
