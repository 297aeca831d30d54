VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN groyne ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 2 ;
    - clock_trunk_0 BUFx16f_ASAP7_75t_SL + PLACED ( 41000 2730 ) N ;
    - clock_trunk_1 BUFx16f_ASAP7_75t_SL + PLACED ( 62000 32970 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -16 ) ( 16 16 )
        + PLACED ( 1000 3000 ) N ;
END PINS
NETS 2 ;
    - core_clk ( PIN core_clk ) ( clock_trunk_0 A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED M6 TAPER ( 1000 3000 ) ( 41000 * )
      NEW M6 TAPER ( 41000 3000 ) VIA67 ;
    - clock_trunk_0_net ( clock_trunk_0 Y ) ( clock_trunk_1 A ) + USE SIGNAL + NONDEFAULTRULE clock_trunk
      + ROUTED M6 TAPER ( 42000 3000 ) ( 62000 * )
      NEW M7 TAPER ( 62000 3000 ) ( * 33000 )
      NEW M6 TAPER ( 62000 3000 ) VIA67 ;
END NETS
END DESIGN
