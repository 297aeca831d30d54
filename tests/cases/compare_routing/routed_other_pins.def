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
    - u_buf BUFx2_ASAP7_75t_L + PLACED ( 8640 1350 ) FS ;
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
SPECIALNETS 7 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 17280 1350 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 17280 1080 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1620 ) ( 17280 1620 ) ;
    - clk ( PIN clk ) ( u_dff CLK ) + USE CLOCK
      + FIXED M2 36 ( 30 3000 ) ( 10918 3000 )
      NEW M3 36 ( 10900 1782 ) ( 10900 3018 )
      NEW M3 18 ( 10900 1491 ) ( 10900 1809 )
      NEW M2 0 ( 10900 3000 ) VIA23
      NEW M2 0 ( 10900 1500 ) VIA23
      NEW M1 0 ( 10900 1500 ) VIA12 ;
    - din ( PIN din ) ( u_nand A ) + USE SIGNAL
      + FIXED M3 18 ( 4400 1191 ) ( 4400 9961 )
      NEW M2 0 ( 4400 1200 ) VIA23
      NEW M1 0 ( 4400 1200 ) VIA12 ;
    - dout ( u_buf Y ) ( PIN dout ) + USE SIGNAL
      + FIXED M2 18 ( 8791 1400 ) ( 19961 1400 )
      NEW M1 0 ( 8800 1400 ) via12_wide ;
    - n_c ( u_nor Y ) ( u_buf A ) + USE SIGNAL
      + FIXED M2 18 ( 6700 1250 ) ( 8700 1250 )
      NEW M1 0 ( 6700 1250 ) VIA12
      NEW M1 0 ( 8700 1250 ) VIA12 ;
    - n_d ( u_dff QN ) ( u_inv A ) ( u_nor B ) + USE SIGNAL
      + FIXED M3 18 ( 11000 1441 ) ( 11000 2209 )
      NEW M2 18 ( 2191 2200 ) ( 11009 2200 )
      NEW M3 18 ( 2200 1141 ) ( 2200 2209 )
      NEW M1 0 ( 2200 1150 ) VIA12
      NEW M2 0 ( 2200 1150 ) VIA23
      NEW M2 0 ( 11000 2200 ) VIA23
      NEW M2 0 ( 11000 1450 ) VIA23
      NEW M1 0 ( 11000 1450 ) VIA12
      NEW M2 0 ( 6550 2200 ) VIA23
      NEW M3 18 ( 6550 1291 ) ( 6550 2209 )
      NEW M2 0 ( 6550 1300 ) VIA23
      NEW M1 0 ( 6550 1300 ) VIA12 ;
END SPECIALNETS
NETS 2 ;
    - n_a ( u_inv Y ) ( u_nand B ) + USE SIGNAL
      + ROUTED M2 ( 2300 1200 ) RECT ( -20 -9 20 9 ) 
      NEW M2 ( 2300 1200 ) ( 6550 * )
      NEW M1 ( 2300 1200 ) VIA12
      NEW M1 ( 6550 1200 ) VIA12 ;
    - n_b ( u_nand Y ) ( u_nand B ) + USE SIGNAL
      + ROUTED M2 ( 4500 1300 ) ( 4600 * )
      NEW M1 ( 4500 1300 ) VIA12
      NEW M1 ( 4600 1300 ) VIA12 ;
END NETS
END DESIGN
