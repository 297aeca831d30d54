VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 300 BY 1 STEP 54 0 ;
TRACKS X 9 DO 555 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 277 STEP 36 LAYER M2 ;
VIAS 1 ;
    - via12_wide + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 2  ;
END VIAS
NONDEFAULTRULES 1 ;
    - clock_wide
      + LAYER M2 WIDTH 36 SPACING 36
      + LAYER M3 WIDTH 36 SPACING 36
    ;
END NONDEFAULTRULES
COMPONENTS 6 ;
    - tap_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - u_nand NAND2xp5_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - u_nor NOR2xp33_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;
    - u_buf BUFx2_ASAP7_75t_L + PLACED ( 8694 1350 ) FS ;
    - u_dff DFFHQNx1_ASAP7_75t_L + PLACED ( 10800 1350 ) FS ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -48 -12 ) ( 48 12 )
        + PLACED ( 48 3000 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 -48 ) ( 12 48 )
        + PLACED ( 4400 9952 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -48 -12 ) ( 48 12 )
        + PLACED ( 19952 1400 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 17280 1350 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 17280 1080 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1620 ) ( 17280 1620 ) ;
END SPECIALNETS
NETS 7 ;
    - clk ( PIN clk ) ( u_dff CLK ) + USE CLOCK + NONDEFAULTRULE clock_wide
      + ROUTED M2 ( 48 3000 ) ( 10900 * )
      NEW M3 ( 10900 3000 ) ( * 1800 )
      NEW M3 TAPER ( 10900 1800 ) ( * 1500 )
      NEW M2 ( 10900 3000 ) VIA23
      NEW M2 TAPER ( 10900 1500 ) VIA23
      NEW M1 TAPER ( 10900 1500 ) VIA12 ;
    - din ( PIN din ) ( u_nand A ) + USE SIGNAL
      + ROUTED M3 ( 4400 9952 ) ( * 1200 )
      NEW M2 ( 4400 1200 ) VIA23
      NEW M1 ( 4400 1200 ) VIA12 ;
    - dout ( u_buf Y ) ( PIN dout ) + USE SIGNAL
      + ROUTED M2 ( 8800 1400 ) MASK 1 ( 19952 * )
      NEW M1 ( 8800 1400 ) via12_wide ;
    - n_a ( u_inv Y ) ( u_nor A ) + USE SIGNAL
      + ROUTED M2 ( 2300 1200 ) RECT ( -20 -9 20 9 ) 
      NEW M2 ( 2300 1200 ) ( 6550 * )
      NEW M1 ( 2300 1200 ) VIA12
      NEW M1 ( 6550 1200 ) VIA12 ;
    - n_b ( u_nand Y ) ( u_nand B ) + USE SIGNAL
      + ROUTED M2 ( 4500 1300 ) ( 4600 * )
      NEW M1 ( 4500 1300 ) VIA12
      NEW M1 ( 4600 1300 ) VIA12 ;
    - n_c ( u_nor Y ) ( u_buf A ) + USE SIGNAL
      + ROUTED M2 ( 6700 1250 0 ) ( 8700 * 0 )
      NEW M1 ( 6700 1250 ) VIA12
      NEW M1 ( 8700 1250 ) VIA12 ;
    - n_d ( u_dff QN ) ( u_inv A )
      ( u_nor B ) + USE SIGNAL
      + ROUTED M3 ( 11000 1450 ) ( * 2200 )
      NEW M2 ( 2200 2200 ) ( 11000 * )
      NEW M3 ( 2200 2200 ) ( * 1150 )
      NEW M1 ( 2200 1150 ) VIA12 VIA23
      NEW M2 ( 11000 2200 ) VIA23
      NEW M2 ( 11000 1450 ) VIA23
      NEW M1 ( 11000 1450 ) VIA12
      NEW M2 ( 6550 2200 ) VIA23
      NEW M3 ( 6550 2200 ) ( * 1300 )
      NEW M2 ( 6550 1300 ) VIA23
      NEW M1 ( 6550 1300 ) VIA12 ;
END NETS
END DESIGN
